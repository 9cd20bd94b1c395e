k03: compact layout, routed and closed
======================================

The first full run of version 1.4 from k01's placement, with the stage balance of run k02 in the clock-tree stage (flow/compact/stage_balance.tcl, ``STAGE_BALANCE_SPREAD_PS`` = 60) and every other setting as in k01. Synthesis, floorplan and placement were built again because the flow configuration changed, and came out as in k01 (the same placement picture). Commit b8b0f49, eight threads, beside the first builds of release 1.4 and a CI run.

Clock tree
----------

The tree steps of 1.0 resized 29 cells for setup and put in 947 hold buffers for 455 endpoints. The stage balance then held S2 and S4 to 573.5 ps of slack:

.. code-block:: text

   [INFO FLW-0402] stage slack before balance: S2 497.0, S3 633.5, S4 471.6 ps
   [INFO FLW-0403] S2 held to 573.5 ps of slack by a maximum delay of 602.5 ps
   [INFO FLW-0403] S4 held to 573.5 ps of slack by a maximum delay of 602.5 ps
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
   [INFO RSZ-0051] Resized 119 instances: 19 up, 0 up match, 0 down, 100 VT
   [INFO FLW-0402] stage slack after balance: S2 577.1, S3 633.5, S4 597.6 ps

The repair resized 119 cells, 100 of them swapped to SLVT, and inserted none. The hold repair that follows found no miss. The spread fell from 161.9 to 56.4 ps, and the slack at SS stayed +16.2 ps (hold +8.9 ps at SS and +4.1 ps at FF).

Global and detailed route
-------------------------

Global routing found no overflow, with the usage of run k02 to the tenth of a point (26.19%), and the repair on the global routes (4 buffers, 69 cells resized, 82 hold buffers) left +18.8 ps of setup at SS. The detailed route ended clean after 36.5 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15206.
   [INFO DRT-0199]   Number of violations = 2488.
   [INFO DRT-0199]   Number of violations = 1929.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report on the extracted routed database, before the ECO, against release 1.3's 1.0:

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns     (6_final_slack.rpt)
   slow         29.4          0.0        0.5          0.0      1.0: 26.6, 0.0, 13.0, 0.0
   fast        260.3          0.0       -2.5         -5.4      1.0: 263.1, 0.0, -1.1, -2.8

Five endpoints missed hold at FF by up to 2.5 ps, four of them ``u_select.s3_tables`` into the records and one a macro address, and the ECO stage repairs them as it does for 1.0.

ECO
---

The ECO stage read the routed database with its extracted parasitics, as for 1.0:

.. code-block:: text

   [INFO FLW-0505] repair margin 2.4 ps: 2 ps and 0.4 ps between the port budgets' register and the mean
   [INFO FLW-0501] before the ECO: setup 29.358848685490102 hold -2.4868440640091194 slew 0 capacitance 0 fanout 0
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0509] round 1: hold buffer eco_hold_0 in front of g_table[6].u_table.s2_index[0]$_DFF_P_/D
   [INFO FLW-0503] 13 new or resized cells
   [INFO FLW-0504] 26 nets to route again

Nine hold buffers and four resized cells mended the misses, and the detailed route of the 26 stripped nets went from 16 violations to none in one round. The flow's final report on the ECO variant:

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns
   slow         29.4          0.0        0.5          0.0
   fast        260.3          0.0        2.3          0.0

Sign-off
--------

``make signoff-compact`` wrote the views and ran ``signoff run signoff/jubbah_itp_compact.toml -j 8``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 217 s
   PASS  corners      11 of 11 items passed, 218 s
   PASS  bench        16 of 16 items passed, 431 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL jubbah_itp_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except ``record``, because runs/signoff.csv held no row of the new configuration yet (``runs/signoff.csv has no row for jubbah_itp_compact: run once with --record, and commit it``). ``signoff run signoff/jubbah_itp_compact.toml -j 4 -v --record`` then ran every check again on the same database and wrote the rows.

.. list-table:: Version 1.4 against version 1.3 (sign-off; 1.3 from run e02)
   :header-rows: 1

   * - Figure
     - 1.3 (ECO 1 on 1.0's layout)
     - 1.4 (run k03)
   * - die area
     - 17,253.4 um2
     - 15,117.1 um2
   * - setup at SS
     - +28.2 ps
     - +29.4 ps
   * - hold at SS and at FF
     - +13.0 and +2.2 ps
     - +0.5 and +2.3 ps
   * - placed cells
     - 37,305
     - 38,065
   * - cell area without taps and macros
     - 6,389.1 um2
     - 6,475.2 um2
   * - wire length
     - 294,561 um
     - 288,537 um
   * - power on the workload, TT
     - 86.86 mW
     - 86.87 mW
   * - static drop, VDD and VSS
     - 1.99% and 2.41%
     - 1.95% and 2.32%
   * - mutants, coverage
     - 29 of 30 and 20 of 20, 100% and 100%
     - 29 of 30 and 20 of 20, 100% and 100%

The drop is worst at the base table's macro on both rails (13.6 mV and 16.2 mV). Hold at SS is the smallest margin of the block, +0.5 ps from ``scan_in[3]`` into the first flop of chain 3 (``u_records.g_record[1].record_tables[130]``), which func.sdc times from the port with an input delay of 0 ps. The other ports keep at least +3.8 ps (APB inputs at FF), and 1.0's worst hold at SS is +13.0 ps.

The run with ``--record`` ended ``SIGNOFF PASS jubbah_itp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the figures of the first run, and its rows are in runs/signoff.csv.

.. image:: img/k03-routed.png

Project checks
--------------

The first ``make LAYOUT=compact checks``, run by ``make signoff-compact``, failed in scripts/check_shift_capture.tcl:

.. code-block:: text

   FAIL no path from u_apb.apb_word into the clk tree: the exception matches nothing
   proven     1 endpoints: scan flop D (SDFHx1_ASAP7_75t_L), SE = 1 in shift mode
   FAIL check_shift_capture

The check took the endpoints of shift.sdc's held-word exception from OpenSTA's timing paths. The netlist synthesized from the patched RTL puts ``u_apb.apb_word`` behind a clock gate (the 34th, E6 of the design review), whose SE is 1 in shift mode, and OpenSTA passes no clock edge through such a gate, so the held word launched no timed path. Sign-off's own exceptions check found the exception in force. 1.0 and ECO 1 keep 1.0's netlist, where the held word loads through multiplexers, so the check had never met the case. It now walks the netlist forward from the held word instead (design review K6). On release 1.3's databases it proves 360 endpoints for 1.0 and the grade and 361 for ECO 1, where the timing paths had given 352, and on k03's database 361. With ``scan_en`` planted at 0 it still fails. The checks then passed:

.. code-block:: text

   utilization          68.68% of 13652 um2                                        66% at floorplan, >= 65%   PASS
   SLVT share           0.63% (240 of 38065 cells)                                 <= 28% of cells            PASS
   standard cells       38065 (38065 placed), 3183 taps aside, 79% of estimate     estimate 48000, no limit   REPORT
   stage balance        S2 582.2, S3 609.0, S4 579.6 ps, spread 29.4 ps            spread <= 100 ps           PASS
   register fanout      max 16 loads (u_history.restore_group[9].hist_restore_select[6]$_DFF_P_), 0 of 5718 over <= 24 loads  PASS
   scan shift: 8 of 8 chains pass on .../flow_compact/results/asap7/jubbah_itp/eco/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s) on /work/main/build/eco1/src
   views: 0 failed in 526 s

The stage spread after routing is 29.4 ps against 56.4 ps on the tree, and the utilization after the ECO is 68.68% of the core, against 59.23% in 1.0. ``make LAYOUT=compact checks-selftest`` on k03's database caught all 14 planted faults (doc/verification.rst).
