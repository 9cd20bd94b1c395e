Run r05 under the limits fixed at freeze
=======================================

At RTL freeze the limits of the specification changed in two places. The cell limit is now 48,000, the estimate, so the size check allows 72,000 synthesized cells. A goal holds the die area between 17,253.0 and 17,253.5 um2, the outline fixed at freeze (die 185.76 x 92.88 um). No design input changed, so nothing was rebuilt. The whole sign-off ran again on r05's ECO database, with every item printed:

.. code-block:: text

   signoff run signoff/jubbah_itp.toml -j 8 -v --out build/signoff-v      (commit dc7b7c2 with the new limits, 9 min 19 s)

   PASS  size         2 of 2 items passed, 34 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 32533 cells (at most 72000), buffers and ties aside; 48000 planned
   PASS  goals        6 of 6 items passed, 0 s
           pass bench_prediction_rate_pct: 100 (at least 100)
           pass bench_update_rate_pct: 100 (at least 100)
           pass macro_area_um2/min: 2809 (at least 1685)
           pass macro_area_um2/max: 2809 (at most 2809)
           pass die_area_um2/min: 17253 (at least 17253)
           pass die_area_um2/max: 17253 (at most 17254)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jubbah_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check prints its figures rounded. The run's figures give die_area_um2 = 17253 from a die of 185.76 x 92.88 um, which is 17,253.4 um2, inside the goal. macro_area_um2 = 2809 is the ten register-file macros at 280.9 um2 each, exactly the goal's upper bound. Every goal's figure was produced.

Every figure of runs/signoff.csv was measured again within its tolerance (the record check, 19 of 19), and none moved, so the file was not written again. The cell-limit row of signoff/pending had lost its reason and was removed, which leaves the file empty.
