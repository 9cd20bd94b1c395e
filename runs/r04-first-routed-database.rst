r04: first routed database, clock trunks on the default rule
============================================================

The clock-tree database of r02 (commit 92c10da: frozen RTL, fixed outline, chains in clock-tree order) routed with every clock net on the default rule (commit b43ba09, flow/scripts/global_route_setup.tcl), at eight threads. It is the first routed database and GDS of the design, and the sign-off command ran on it in both modes at SS, TT and FF. The ECO stage that should follow did not run through, so the figures here are of the routed database before the ECO (build/flow/results/asap7/jubbah_itp/base).

.. image:: img/r04-routed.png

The picture is drawn by flow/scripts/routed_image.tcl from 6_final.odb, without the standard cells: M9 straps upright, M8 straps across, the ten macros in the band and the pins on all four edges.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13847.     first pass, 18:15
   [INFO DRT-0199]   Number of violations = 2246.      second pass, 16:37
   [INFO DRT-0199]   Number of violations = 1462.      third pass
   [INFO DRT-0199]   Number of violations = 42.        fourth pass
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:17:16, elapsed time = 00:52:36, memory = 13677.98 (MB), peak = 15937.94 (MB)
   route: 4172 s    (global route, detailed route and fill cells; part of it shared the machine with r02)
   gds: 391 s

Final report
------------

From build/flow/reports/asap7/jubbah_itp/base/6_final_slack.rpt and 6_final_clock_tree.rpt (extracted parasitics, read for each corner):

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns
   slow          7.4          0.0       10.4          0.0
   fast        263.7          0.0       -0.4         -0.8

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  port_ps port_bar macro_ps
   clk    slow     9770    312.3    338.2    376.8     64.5     32.7     58.8  294-346
          worst port register u_update.u0_target[16]$_DFF_P_/CLK
   clk    fast     9770    180.5    200.8    228.1     47.6     22.3     58.8  167-199
          worst port register u_history.hist_checkpoint[1525]$_DFF_P_/CLK
   pclk   slow       51     59.9     61.2     68.4      8.5     -0.8    500.0        -
          worst port register u_apb.apb_word[1]$_DFF_P_/CLK
   pclk   fast       51     34.8     35.9     36.9      2.1     -0.7    500.0        -
          worst port register u_apb.apb_word[5]$_DFF_P_/CLK

The worst port register lies 32.7 ps after the mean arrival at SS (58.8 ps allowed); the three leaves moved up in the clock-tree stage hold. 45 pins exceed the 320 ps slew limit, all of them behind the reset bypass (Sign-off, below).

Sign-off on the routed database
-------------------------------

``signoff run signoff/jubbah_itp.toml -j 8 -D variant=base`` (the configuration's variable then named the routed database before the ECO; it is now the default). The tool's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed, 18 s
   FAIL  placement    4 of 5 items passed, 34 s
   FAIL  grid         7 of 8 items passed, 49 s
   PASS  size         2 of 2 items passed, 50 s
   FAIL  structure    7 of 8 items passed, 56 s
   PASS  design       14 of 14 items passed, 68 s
   FAIL  crossings    10 of 11 items passed, 135 s
   PASS  bench        15 of 15 items passed, 148 s
   FAIL  macros       7 of 8 items passed, 154 s
   FAIL  parasitics   3 of 4 items passed, 159 s
   FAIL  corners      11 of 12 items passed, 162 s
   PASS  coverage     4 of 4 items passed, 163 s
   FAIL  equiv        6 of 7 items passed, 238 s
   FAIL  lvs          7 of 8 items passed, 265 s
   FAIL  constrained  19 of 20 items passed, 588 s
   FAIL  clocks       13 of 14 items passed, 588 s
   FAIL  exceptions   3 of 4 items passed, 588 s
   FAIL  sdc          21 of 22 items passed, 589 s
   FAIL  routing      6 of 7 items passed, 646 s
   FAIL  rtl          6 of 7 items passed, 718 s
   FAIL  drc          3 of 4 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL jubbah_itp (not signed off): 6 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals; open: gatesim, power, ir, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Most of the failed checks failed on one item only, ``pending/*``: the check passed, and the tool asks for its pending row to be removed. That holds for equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals, whose rows are now gone from signoff/pending. The real misses:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Miss
     - Cause and next step
   * - gatesim
     - every run fails at 3.527 ns: ``MISMATCH ... scan_out expected 0 actual bd``
     - The bench compares ``scan_out`` with the RTL, where it is tied low. On the stitched netlist each ``scan_out`` is the last flop of its chain. The bench must leave the inserted ports out of its comparison.
   * - power, ir
     - not computed: the workload's gate-level run fails as above
     - follows gatesim
   * - slack
     - func hold -0.44 ps at FF (2 endpoints, ``u_history.hist_dir_tag_fold[32]``); shift hold -230 ps at SS (37 endpoints, ``u_apb.apb_request`` to ``u_request_sync.sync_first``), output hold -158 ps (``apb_prdata``), removal -45 ps (``rst_n`` to the core reset synchronizer)
     - The func miss is the ECO's. In shift mode both trees form one tester clock, and shift.sdc has neither the crossing exceptions of func.sdc nor a held reset; the pclk tree (61 ps) runs 277 ps ahead of the clk tree (338 ps).
   * - electrical
     - 45 pins over 320 ps of slew (634 ps at SS), one output over fanout (36 of 24) and capacitance (48.9 of 46.1 fF)
     - ``_32553_``, a NAND2 after ``scan_mode`` in the reset bypass, drives 37 loads. The resizer leaves nets behind a case-analysis constant alone; the ECO now lifts the case analysis around repair_design.
   * - record
     - runs/signoff.csv has no row
     - written by a whole run with --record once these misses are gone

Main figures of the run: setup slack +7.4 ps (func, SS), clk insertion delay 338.2 ps at SS, clock pin slew 56.4 ps at TT (60 allowed), 37,284 placed cells and 6,395.7 um2 of cell area (59.29% of the core with the macros), wire length 296,711 um with 433,031 vias, router_violations 0, and a passing drc check (drc_violations 0, drc_stock_markers 20,631).

ECO
---

The ECO stage found setup +7.4 ps, hold -0.44 ps and 45 slew misses on the extracted routes, changed 117 cells and unrouted 233 nets, and its detailed route stopped with DRT-1231 (a pin without an access point), the failure that an ECO on a routed block can meet on nets it did not touch. Three more attempts, each a commit of flow/scripts/eco.tcl, stopped on the same pin, ``u_records.g_record[0].record_tables[15]/SE``, of an unchanged scan flop:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells changed, nets routed again
     - Result
   * - the nets of every cell within 1.5 um of a changed one routed again too
     - 117, 5,796
     - DRT-1231 on the same pin, 2,192 violations at 50% of the pass
   * - the case analysis of scan_en kept (only scan_mode's lifted), neighbours' nets no longer rerouted
     - 115, 230
     - DRT-1231 on the same pin, 102 violations at 50%
   * - every non-clock net of each cell on a rerouted net routed again too
     - 115, 981
     - DRT-1231 on the same pin, 631 violations at 50%

Since the pin's own net was routed again in the last attempt, the cause is more likely the placement of a new cell beside that flop, which leaves the SE pin no legal access, than an old wire. That is the next thing to read. The views (make views) read the ECO variant and were not written.

Bench change and second sign-off run
------------------------------------

After the first run, the bench stopped comparing ``scan_out``: the RTL ties it low, and on the stitched netlist each ``scan_out`` is the last flop of its chain, which the functional specification leaves undefined. ``signoff run signoff/jubbah_itp.toml -j 8 --only bench,coverage,mutants,gatesim,power,ir`` on the same routed database, at commit 6483721:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   PASS  coverage     4 of 4 items passed, 67 s
   FAIL  gatesim      22 of 23 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 298 s
   FAIL  power        4 of 5 items passed, 311 s
           fail drop/VDD: 4.7159 % (at most 3), 33 mV at g_table[7].u_table.u_sram.u_macro (177.25, 47.184) 
           fail drop/VSS: 5.3914 % (at most 3), 37.7 mV at g_table[7].u_table.u_sram.u_macro (177.25, 46.8) 
   SIGNOFF FAIL jubbah_itp (not signed off): 3 passed; failed: gatesim, power; open: ir; not run: lock, design, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

gatesim and power failed only on their pending rows, which are removed. Mutants stay at 29 of 30 and 20 of 20 with the same survivor, so no mutant depended on the ``scan_out`` comparison. Power is 86.8 mW at TT, 72.1 mW of it in the macros (an estimate: the macro model has no power). The static drop of 4.72% and 5.39% is the design's own miss, listed in signoff/pending. In the tool's voltage map (ir/VDD.voltage.csv) the worst point is g_table[7]'s macro, flush with the east edge of the core, at 0.667 V; the next worst macro, g_table[5], is at 0.686 V (2.0%). By the plan's strap positions the last M7 pair stands near x = 161 um, 11 to 20 um west of that macro, which M6 alone then feeds. An M7 strap over each edge of the macro band is the fix, and it changes the floorplan.

Project checks
--------------

``make checks CHECK_DB=build/flow/results/asap7/jubbah_itp/base/6_final.odb``, with the extracted parasitics of that database:

.. code-block:: text

   utilization          59.29% of 15686 um2                                        56% at floorplan, >= 55%   PASS
   SLVT share           0.23% (85 of 37284 cells)                                  <= 28% of cells            PASS
   standard cells       37284 (37284 placed), 3282 taps aside, 78% of estimate     estimate 48000, no limit   REPORT
   stage balance        S2 541.3, S3 589.1, S4 544.7 ps, spread 47.8 ps            spread <= 100 ps           PASS
   register fanout      max 15 loads (u_history.restore_group[1].hist_restore_idle$_DFF_P_), 0 of 5718 over <= 24 loads                PASS
   clock clk            slow insertion 312-377 ps, skew 65 ps; fast insertion 181-228 ps, skew 48 ps (9770 registers) none                       REPORT
   clock pclk           slow insertion 60-68 ps, skew 9 ps; fast insertion 35-37 ps, skew 2 ps (51 registers) none                       REPORT
   scan shift: 8 of 8 chains pass on .../base/6_final.odb
   reset xcheck: 0 failure(s)
