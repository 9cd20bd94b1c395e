Run g01: the 1.0 GHz grade with the flow of version 1.0
=======================================================

Run g01 built the frozen RTL for the 1.0 GHz grade with 1.0's flow unchanged but for the grade's constraints (flow/grade_1000/) and a synthesis for 1,000 ps, whose netlist came out byte-identical to 1.0's. It is the grade's first attempt and the baseline for the changes that followed. All stages ran at eight threads: placement 610 s, clock-tree stage 320 s, routing 1,769 s, GDS 438 s and ECO 1,110 s.

.. image:: img/g01-routed.png

Before the run, run r06's routed database was timed at 1.000 ns in the flow's own session (scripts/endpoint_classes.tcl with the grade's func.sdc). It missed setup on 970 endpoints, 928 of them from the core reset (worst -126.8 ps) and 17 from ``u_update.u0_target`` (worst -149.4 ps). The held APB word passed with +67.6 ps. doc/plan.rst (Speed grade 1.0 GHz) gives the full table.

Timing through the stages
-------------------------

.. code-block:: text

   place    wns -27.4  tns -78.3          u_update.u0_target[11] -> u_update.u1_write_parity[6], ideal clocks
   cts      [INFO RSZ-0094] Found 38 endpoints with setup violations.
            [INFO RSZ-0051] Resized 49 instances: 7 up, 0 up match, 0 down, 42 VT
            [INFO RSZ-0032] Inserted 1406 hold buffers.
            slow  setup 10.6  hold 7.8;  fast hold 3.6
   grt      [INFO RSZ-0094] Found 159 endpoints with setup violations.   (WNS -29.9 before the repair, -0.4 after)
            [INFO RSZ-0051] Resized 149 instances: 22 up, 0 up match, 0 down, 127 VT
   routed   slow  setup 8.9;  fast hold -0.7
   ECO      [INFO FLW-0501] before the ECO: setup 9.33 hold -2.09 slew 0 capacitance 0 fanout 0
            slow  setup 12.6;  fast hold 2.2

The reset paths were not the worst at placement, where the clock is ideal and the placement's buffer chain left +35.9 ps, but they rose among the worst once the tree was built. At global route ``u_history.hist_checkpoint[725]`` and ``u_history.hist_dir_buffer[557]`` stood among the last endpoints that the resizer repaired. The resizer closed every class by sizing and by 169 swaps to SLVT, with no change of design. The clock tree was 1.0's: 299.3 ps of mean insertion and 78.9 ps of skew at SS at the clock-tree stage.

Sign-off
--------

``signoff run signoff/jubbah_itp_1000.toml -j 6 -v`` on the ECO variant passed every physical check: slack in both modes at SS, TT and FF (setup +12.6 ps at SS, hold +2.2 ps at FF and +14.1 ps at SS), clocks (port registers within 49.1 ps of the mean, against 50), electrical, routing, DRC, LVS, equivalence, crossings and the rest. It failed bench, gatesim, coverage, mutants, power, IR drop, the two bench-rate goals and record. Every run of the locked testbench stops at once at 1.000 ns:

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: period_ns 1.000000, the traces are made for 1.176

The testbench and its traces are made for 1.176 ns, so those items cannot pass at the grade's period. They stand in signoff/pending for jubbah_itp_1000 with that cause. Record failed because runs/signoff.csv had no row for the grade yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 at 1.000 ns (routed, before the ECO)
     - g01 (ECO, sign-off)
   * - setup at SS
     - -149.4 ps, 970 endpoints missing
     - +12.6 ps
   * - worst core reset path
     - -126.8 ps
     - +29.4 ps, 63 endpoints within 50 ps
   * - hold at FF
     - not timed
     - +2.2 ps
   * - port registers from the mean at SS
     - not timed
     - 49.1 ps (limit 50)
   * - placed cells
     - 37,285 (r06 after its ECO)
     - 37,567
   * - wire length
     - 294,280 um (r06)
     - 296,290 um

Run g01 met the grade's timing without a designed reset distribution, only because the resizer spent its repairs on the chains, and it left 49.1 ps of port-register skew against 50. The next run builds the reset as a tree (runs/g02-grade-reset-trees.rst).
