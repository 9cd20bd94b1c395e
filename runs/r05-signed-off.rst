r05: full rebuild, ECO and sign-off
===================================

Every stage rebuilt from the frozen RTL in an empty build folder at eight threads (commit 11a8ca7 for synthesis to GDS, commit 48020c7 for the ECO), with these changes against r04:

- an M7 strap pair 1.08 um inside each east and west core edge (flow/scripts/pdn.tcl), for r04's 5.39% drop at the east macro;
- the flow's SDC is flow/constraints/flow.sdc, func.sdc with ``scan_mode`` free, so the resizer sees the reset bypass that broke slew in r04;
- no clock trunk rule in the clock-tree stage, and a hold margin of 10 ps instead of 5;
- shift.sdc with the tester clock declared on each clock port, budgets from each tree, both resets held released, and the pclk-to-clk crossings bounded without hold, proven by scripts/check_shift_capture.tcl;
- the ECO's detailed route in sessions of its own, run again with a pin's net stripped after DRT-1231 (flow/scripts/eco_route.tcl).

.. image:: img/r05-routed.png

The picture is drawn by ``make routed-image`` from the ECO variant's 6_final.odb, without the standard cells, and reduced to 1,400 pixels wide: M9 straps upright, M8 straps across, the ten macros in the band and the pins on all four edges.

Stages
------

.. code-block:: text

   synth: 48 s
   floorplan: 151 s
   place: 517 s
   cts: 306 s      (1,813 hold buffers at a 10 ps margin; 0 leaves moved up the tree)
   route: 1532 s
   gds: 281 s
   eco: 968 s      (two rounds of the ECO route, below)

Global route, with no overflow on any layer, and the setup slack on its estimates:

.. code-block:: text

   M2              348089        137120           39.39%             0 /  0 /  0
   M3              494331        179970           36.41%             0 /  0 /  0
   M4              384281        105400           27.43%             0 /  0 /  0
   M5              393067         36939            9.40%             0 /  0 /  0
   M6              280587         45297           16.14%             0 /  0 /  0
   M7              296161          1816            0.61%             0 /  0 /  0
   Total          2196516        506542           23.06%             0 /  0 /  0
   [INFO FLW-0401] 0 nets taken off a non-default rule
   [INFO FLW-0402] setup slack 19.6 ps on the global routes

Detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14455.
   [INFO DRT-0199]   Number of violations = 1959.
   [INFO DRT-0199]   Number of violations = 1429.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:49:23, elapsed time = 00:14:59, memory = 7228.96 (MB), peak = 8380.53 (MB)

Without the trunk rule, detailed routing took 15 minutes, against 52 in r04, part of which shared the machine with r02.

Routed database before the ECO
------------------------------

The flow's final report (build/flow/reports/asap7/jubbah_itp/base/6_final_slack.rpt, its own extraction read for each corner) left one hold miss, on ``scan_in[6]`` into the first flop of its chain, whose clock arrives 54 ps after the input delay's reference point (339.2 against 285.1 ps):

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns
   slow          2.8          0.0       -3.5         -3.5
   fast        265.4          0.0        0.3          0.0

``signoff run signoff/jubbah_itp.toml -j 6 -D variant=base`` on this database (the configuration of commit 11a8ca7, with its own extraction) passed slack on both modes at every corner, with setup +2.755 ps at SS and hold +2.716 ps at FF, and passed electrical (no pin over a limit), ir (1.99% on VDD and 2.41% on VSS, worst at g_table[5]'s macro, against 5.39% at the east macro in r04) and every other check, except that the slack, electrical and ir rows of signoff/pending no longer matched a miss and that the shift-mode reset entry under [[crossing]] matched nothing once shift.sdc held both resets. The rows and the entry were removed.

ECO
---

.. code-block:: text

   [INFO FLW-0501] before the ECO: setup 2.755240480212251 hold -3.45226625064754 slew 0 capacitance 0 fanout 0
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 151 hold buffers.
   [INFO FLW-0503] 157 new or resized cells
   [INFO FLW-0504] 316 nets to route again
   round 1:
   [ERROR DRT-1231] Pin u_history.hist_checkpoint\[899\]$_DFF_P_/SE does not have access point
   ECO route round 1 stopped on u_history.hist_checkpoint\[899\]$_DFF_P_/SE (DRT-1231); its net is routed again
   round 2:
   [INFO FLW-0523] net net4223 of u_history.hist_checkpoint\[899\]$_DFF_P_/SE routed again
   [INFO DRT-0199]   Number of violations = 207.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:29:33, elapsed time = 00:04:12, memory = 7097.94 (MB), peak = 8056.09 (MB)

The flop whose SE pin lost its access point is unchanged, and no new cell lies within 2 um of it in its own row or the rows above and below (read from the database after the ECO's placement). The same DRT-1231 came back when the ECO database was routed in a fresh session; with the net of that pin, a leaf of the scan enable tree, stripped of its wires, the route passed. A first version that padded the new cells by one site still stopped on the same pin, and one that stripped every signal wire in the session that had stopped ended with 496 violations that did not fall; neither stayed in.

The ECO variant's final report (build/flow/reports/asap7/jubbah_itp/eco/6_final_slack.rpt):

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns
   slow         21.2          0.0       14.3          0.0
   fast        265.5          0.0        4.5          0.0

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  port_ps port_bar macro_ps
   clk    slow     9770    267.8    316.9    361.9     94.0     30.1     58.8  267-316
   clk    fast     9770    154.8    184.2    211.5     56.8     24.9     58.8  154-184
   pclk   slow       51     62.0     62.9     70.1      8.1     -0.9    500.0        -
   pclk   fast       51     35.9     36.7     37.9      2.1     -0.8    500.0        -

``make views`` then wrote the netlist, the LEF abstract, the Liberty models at SS and FF (each in a session with only its own corner loaded), the SDC and copies of the GDS and SPEF to build/views.

Sign-off
--------

``signoff run signoff/jubbah_itp.toml -j 8 --record`` on the ECO variant wrote runs/signoff.csv and passed every check but record, whose pending row then matched nothing. With that row removed, the whole run again, ``signoff run signoff/jubbah_itp.toml -j 8``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  slack        39 of 39 items passed, 146 s
   PASS  macros       7 of 7 items passed, 147 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  crossings    9 of 9 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  coverage     4 of 4 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  sdc          21 of 21 items passed, 370 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  routing      6 of 6 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 473 s
   PASS  ir           2 of 2 items passed, 481 s
   PASS  gatesim      22 of 22 items passed, 519 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_prediction_rate_pct=100 bench_update_rate_pct=100 bench_window_start_ns=1123.1 bench_window_end_ns=3944.3 synth_cells=34226 die_area_um2=17253 core_area_um2=15686 cell_area_um2=6444.5 wire_length_um=2.9617e+05 power_mw=86.968 period_ns=1.176 setup_slack_ns=0.021213 hold_slack_ns=0.010014 timed_endpoints=42366 exceptions=21 excepted_endpoints=1478 max_delays_ns=1.176
   SIGNOFF PASS jubbah_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slacks by mode and corner (setup and hold items of the slack check, build/signoff/jubbah_itp/report.json):

.. code-block:: text

   setup/func/SS   0.021213 ns   u_update.u0_target[12]$_DFF_P_/QN to u_update.u1_write_parity[7]$_DFF_P_/D
   hold/func/SS    0.022771 ns   scan_in[5] to u_select.s3_tables[66]$_DFF_P_/SI
   hold/func/FF    0.010014 ns   u_select.s3_tables[119]$_DFF_P_/QN to u_records.g_record[6].record_tables[119]$_DFF_P_/D
   setup/shift/SS  0.23577 ns    u_apb.apb_word[4]$_DFF_P_/QN to u_update.u1_write_parity[7]$_DFF_P_/D
   hold/shift/SS   0.022771 ns   scan_in[5] to u_select.s3_tables[66]$_DFF_P_/SI
   hold/shift/FF   0.010014 ns   u_select.s3_tables[119]$_DFF_P_/QN to u_records.g_record[6].record_tables[119]$_DFF_P_/D

The ir check: 1.9919% (13.9 mV) on VDD and 2.4121% (16.9 mV) on VSS, both at g_table[5]'s macro (63.4, 47.2 um). Mean clk arrival 316.9 ps at SS, 231.9 ps at TT, 184.2 ps at FF; pclk 62.9, 46.0 and 36.7 ps. Power 86.97 mW at TT on the workload, 72.1 mW of it in the macros (an estimate: 47.1 mW from the macro model's own Liberty power plus 25 mW from power.macro_mw, ten macros at 2.5 mW, added on top; read from power/instances.tsv after this record was first written).

Project checks
--------------

``make checks`` on the ECO variant's 6_final.odb with its SPEF:

.. code-block:: text

   utilization          59.60% of 15686 um2                                        56% at floorplan, >= 55%   PASS
   SLVT share           0.35% (133 of 38081 cells)                                 <= 28% of cells            PASS
   standard cells       38081 (38081 placed), 3282 taps aside, 79% of estimate     estimate 48000, no limit   REPORT
   stage balance        S2 567.0, S3 571.1, S4 494.1 ps, spread 77.0 ps            spread <= 100 ps           PASS
   register fanout      max 14 loads (u_history.restore_group[1].hist_restore_idle$_DFF_P_), 0 of 5718 over <= 24 loads   PASS
   clock clk            slow insertion 268-362 ps, skew 94 ps; fast insertion 155-212 ps, skew 57 ps (9770 registers)   REPORT
   clock pclk           slow insertion 62-70 ps, skew 8 ps; fast insertion 36-38 ps, skew 2 ps (51 registers)   REPORT
   PASS check_shift_capture      (352 endpoints from u_apb.apb_word and 1 first stage, 0 unproven)
   reset xcheck: 0 failure(s)

The scan shift in that first ``make checks`` failed: ``FAIL scan shift: missing input .../eco/scan_chains.txt``, because the ECO stage did not copy the chain order beside its database. The ECO stage now copies it; copied by the same command, ``python3 scripts/scan_shift.py`` on the ECO variant passed all eight chains (1,226 and 1,227 flops, 0 bits wrong). ``make checks-selftest`` on r05's clock-tree database caught every planted fault (doc/verification.rst).

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 2f35f36 with an empty build folder rebuilt every stage, ran the ECO (the same DRT-1231 in its first route round, clean in the second), wrote the views, ran the sign-off command and the project checks, and ended with exit status 0 after 5,060 s:

.. code-block:: text

   synth: 42 s
   floorplan: 110 s
   place: 494 s
   cts: 298 s
   route: 1639 s
   gds: 281 s
   ECO route round 1 stopped on u_history.hist_checkpoint\[899\]$_DFF_P_/SE (DRT-1231); its net is routed again
   eco: 1215 s
   SIGNOFF PASS jubbah_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 target(s) missed
   scan shift: 8 of 8 chains pass on .../eco/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s)

Its placed, clock-tree and final ECO databases are byte for byte those of r05, and the sign-off figures are the same. The two GDS files differ in their bytes and were not compared as layouts.

``.ci/run`` in another fresh clone of commit 2f35f36, with an empty HOME and the flow at four threads (MAKEFLAGS=NUM_CORES=4, beside the rebuild), passed in 862 s.

