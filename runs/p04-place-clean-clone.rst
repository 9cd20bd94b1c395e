p04: placement from a clean clone (CI)
======================================

``.ci/run`` was run in a fresh clone of commit 330f4d5 with an empty HOME and an empty build folder. It took the design through synthesis (76 s), floorplan (193 s) and placement (742 s), then ran the model's self-test, the sign-off command's design, bench, coverage and mutants checks, the early run on the placed database and the four-state reset run. Every step passed. The netlist is that of run c01 (34,226 synthesized cells), smaller than p03's by the change of the record read mask.

.. image:: img/p04-place-ci.png

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 42 s
   PASS  coverage     4 of 4 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 148 s
   PASS  placement    2 of 2 items passed, 7 s      (early)
   PASS  constrained  19 of 19 items passed, 108 s  (early)
   PASS  exceptions   3 of 3 items passed, 108 s    (early)
   PASS  sdc          21 of 21 items passed, 108 s  (early)

The outline follows the smaller netlist: core 177.12 x 88.56 um, die 185.76 x 92.88 um, gaps of 5.84 um between macro groups, 56.57% utilization at the floorplan. scripts/check_targets.tcl on the placed database:

.. code-block:: text

   utilization          56.61% of 15686 um2                                     PASS
   SLVT share           0.00% (0 of 34137 cells)                                PASS
   standard cells       34137 (34137 placed), 3282 taps aside, 71% of estimate  REPORT
   stage balance        S2 585.0, S3 662.6, S4 602.4 ps, spread 77.6 ps (est.)  PASS
   register fanout      max 15 loads, 0 of 5718 over <= 24 loads               PASS

Setup at SS with placement parasitics was +20.9 ps (TNS 0), again on the U1 update path. The lock check is not applicable in a clone outside the project's own folder, because the locked files are compared from there. The whole CI took about 22 minutes, against an aim of 20.
