Run r06: hold margin, the ECO on sign-off's view, and the views
===============================================================

Run r06 rebuilt the block from placement with four changes against run r05:

- the flow's final report and the ECO read the committed SDC after the extracted parasitics, so that the port budgets count from the register that sign-off chooses (runs/r05-timing-correlation.rst), and the final report times each corner in a session of its own;
- the hold margin of the clock-tree and route stages is 5 ps instead of 10;
- the ECO repairs to a margin of 2 ps and the chosen register's distance from the mean (2.1 ps in all), then reads the parasitics again and buffers every endpoint still short of it;
- the placement writes its scan order to a file of its own, so the clock-tree stage can run again without placement (a first attempt from the clock-tree stage stopped with FLW-0928 because it read the chain order that the previous tree had written).

Placement was unchanged in content and took 414 s, the clock-tree stage 252 s, routing 1,408 s (detailed route 13 min 56 s, 0 violations), the GDS stage 357 s and the ECO 1,057 s, all at eight threads. A trial with the macro clocks taken three buffers above their leaf (MACRO_CLOCK_LEVELS = 3) was stopped at the clock-tree stage, because two macros then hung from the root of the tree and the register tree's second level; it did not stay in.

.. image:: img/r06-routed.png

Hold repair
-----------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1273 hold buffers.                         clock-tree stage, 5 ps (r05: 1,813 at 10 ps)
   [INFO RSZ-0032] Inserted 149 hold buffers.                          route stage (r05: 260 in the database)
   [INFO FLW-0501] before the ECO: setup 26.6 hold -2.41 slew 0 capacitance 0 fanout 0
   [INFO FLW-0505] repair margin 2.1 ps: 2 ps and 0.1 ps between the port budgets' register and the mean
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO FLW-0509] round 1: hold buffer eco_hold_0 in front of u_update.u0_kill$_DFF_P_/D
   [INFO FLW-0503] 13 new or resized cells
   [INFO DRT-0199]   Number of violations = 0.                         ECO route, first round

A first ECO at a margin of 2 ps without the second step left -2.6 ps of hold at FF on ``res_kill`` into ``u_update.u0_kill``. The resizer had reported that endpoint repaired without changing its path: after its trials the input net of ``res_kill`` read 11.2 ps instead of 4.5 ps, on estimated parasitics that it had left behind, and the path read +8.6 ps. The ECO now reads the parasitics again after the repair, and that endpoint received one buffer in the first round; the second round found none short.

Hold buffers by the class of endpoint they serve (scripts/hold_classes.tcl; "routed" is the database before the ECO, on its extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Class
     - r05 clock-tree
     - r05 routed
     - r05 after ECO
     - r06 clock-tree
     - r06 routed
     - r06 after ECO
   * - port paths
     - 777
     - 852
     - 880
     - 691
     - 748
     - 749
   * - functional flop inputs
     - 512
     - 667
     - 778
     - 278
     - 357
     - 369
   * - macro inputs
     - 378
     - 381
     - 384
     - 271
     - 276
     - 276
   * - scan inputs
     - 146
     - 173
     - 187
     - 33
     - 41
     - 41
   * - total
     - 1,813
     - 2,073
     - 2,229
     - 1,273
     - 1,422
     - 1,435

The r06 ECO buffer ``eco_hold_0`` is counted by hand under port paths; the script counted cells named ``hold<N>`` only. It now counts the ECO's ``eco_hold_<N>`` cells too, and on this database gives 1,434 resizer buffers and one ECO buffer (``eco_hold_05845``, on ``res_kill``), 1,435 in all, as above. Port paths are now more than half of all hold buffers, nearly all on ``fetch_req_pc``, ``fetch_hist_target``, ``res_pc`` and ``res_target``, which enter a register with no logic. doc/plan.rst (Hold repair by class) gives the cause, which is the zero minimum input delay from the mean arrival under 5% derates, and is not changed.

Timing, flow against sign-off
-----------------------------

``make correlation`` on the ECO database against the sign-off run below, worst ten endpoints of each tool:

.. code-block:: text

   PASS func/SS setup: worst 26.6 (flow) and 26.6 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS func/SS hold: worst 13.0 (flow) and 13.0 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS func/TT setup: worst 189.2 (flow) and 189.2 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS func/TT hold: worst 11.0 (flow) and 11.0 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS func/FF setup: worst 263.1 (flow) and 263.1 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS func/FF hold: worst 2.2 (flow) and 2.2 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS shift/SS setup: worst 243.5 (flow) and 243.5 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   FAIL shift/SS hold: worst 20.2 (flow) and 13.0 ps (sign-off), largest difference 7.2 ps (at most 2.0)
   PASS shift/TT setup: worst 521.7 (flow) and 521.7 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   FAIL shift/TT hold: worst 14.0 (flow) and 11.0 ps (sign-off), largest difference 5.9 ps (at most 2.0)
   PASS shift/FF setup: worst 677.3 (flow) and 677.3 ps (sign-off), largest difference 0.0 ps (at most 2.0)
   PASS shift/FF hold: worst 2.7 (flow) and 2.2 ps (sign-off), largest difference 0.0 ps (at most 2.0)

The shift-mode hold residual is the one found on r05: sign-off reads the clock gate's falling CLK-to-GCLK arc without the kit's ``when`` condition, and the flow's sessions choose another reference register under shift.sdc. The flow never times shift mode, so nothing is repaired on it. The flow's final report of the ECO database (6_final_slack.rpt) equals sign-off's worst setup and hold at SS and FF.

Sign-off
--------

.. code-block:: text

   signoff run signoff/jubbah_itp.toml -j 8 -v --record          (9 min 1 s)

   PASS  slack        39 of 39 items passed
           pass setup/func/SS: 0.026624 ns (at least 0), u_update.u0_target[12]$_DFF_P_/QN to u_update.u1_write_parity[7]$_DFF_P_/D
           pass hold/func/SS: 0.012983 ns (at least 0), fetch_hist_return to report_return$_DFF_P_/D
           pass hold/func/FF: 0.002161 ns (at least 0), u_select.s3_tables[60]$_DFF_P_/QN to u_records.g_record[0].record_tables[60]$_DFF_P_/D
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.9916 % (at most 3), 13.9 mV at g_table[5].u_table.u_sram.u_macro (63.418, 47.184)
           pass drop/VSS: 2.4116 % (at most 3), 16.9 mV at g_table[5].u_table.u_sram.u_macro (63.418, 46.8)
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the run: 37,285 placed cells (6,386.4 um2 of cell area, 59.23% of the core with the macros), 294,280 um of wire with 433,320 vias, power 86.86 mW at TT on the workload (72.08 mW in the macros, an estimate), clk mean insertion 313.1 ps at SS, 229.3 ps at TT and 182.3 ps at FF with 92.4 ps of skew at SS, port registers within 33.2 ps of the mean, clock-pin slew 55.8 ps at TT.

Project checks
--------------

``make checks`` on the ECO database (7 min 39 s) passed every item:

.. code-block:: text

   utilization          59.23% of 15686 um2                                        56% at floorplan, >= 55%   PASS
   SLVT share           0.35% (132 of 37285 cells)                                 <= 28% of cells            PASS
   standard cells       37285 (37285 placed), 3282 taps aside, 78% of estimate     estimate 48000, no limit   REPORT
   stage balance        S2 568.2, S3 565.1, S4 492.7 ps, spread 75.4 ps            spread <= 100 ps           PASS
   register fanout      max 14 loads (u_history.restore_group[1].hist_restore_idle$_DFF_P_), 0 of 5718 over <= 24 loads   PASS
   PASS chain 0 ... chain 7 (1,226 and 1,227 flops, 0 bits wrong)
   352 endpoints from u_apb.apb_word into the clk tree and 1 first stages, 0 unproven
   reset xcheck: 0 failure(s)
   views: 0 failed in 204 s

Against run r05
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup at SS (sign-off)
     - +21.2 ps
     - +26.6 ps
   * - hold at FF (sign-off)
     - +10.0 ps
     - +2.2 ps
   * - hold buffers in the hand-off database
     - 2,229
     - 1,435
   * - placed cells
     - 38,081
     - 37,285
   * - ECO
     - 151 hold buffers, 1 VT swap, two route rounds
     - 13 hold buffers, one route round
   * - stage spread
     - 77.0 ps
     - 75.4 ps
   * - static drop VSS / VDD
     - 2.41% / 1.99%
     - 2.41% / 1.99%
   * - power at TT
     - 86.97 mW
     - 86.86 mW

Hold at FF is now 2.2 ps because the ECO repairs to what sign-off needs instead of 10 ps on a view 5.7 ps too pessimistic at FF.

``make checks-selftest`` on the ECO database and its views caught all nine planted faults (5 min 26 s), the new view faults among them: a LEF pin moved, a setup arc removed, and a setup arc moved by 5 ps. Not checked in this run: a rebuild from an empty build folder, which the release run does.
