Release 1.1: version 1.0 rebuilt and the 1.0 GHz grade
======================================================

Release 1.1 adds the 1.0 GHz grade to version 1.0, which stays exactly buildable. Both were built from one clean clone with an empty build folder, side by side at eight threads each: ``make signoff`` for 1.0 and ``make signoff-1000`` for the grade. The clone was made at commit d059560. While the grade's run was routing, the commit that adds the grade's port-clock step to its ECO (fe0c7de) was made, and the clone was moved to it (``git checkout fe0c7de``). The grade's make was stopped right after its GDS stage and started again at fe0c7de, so its synthesis, floorplan, placement, clock tree, routing and GDS stages were taken as built ("inputs unchanged") and the ECO, the views, sign-off and the project's checks ran on fe0c7de. The two commits differ only in the grade's files and in the grade's part of the Makefile, so 1.0's inputs are the same at both. Tag v1.1 is set on fe0c7de.

.. image:: img/release-1.1-grade-routed.png

The picture is the grade's ECO database.

Version 1.0
-----------

``make signoff`` ended with exit 0 after 5,226 s. It rebuilt every stage, wrote the views with the four timing models, and gave:

.. code-block:: text

   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 target(s) missed
   views: 0 failed in 246 s
   reset xcheck: 0 failure(s)

The routed and ECO databases are byte-identical to run r06's (``cmp`` of base/6_final.odb and eco/6_final.odb against saved copies of r06's). The ECO GDS differs from r06's in 1,016 bytes, and scripts/gds_compare.py explains all of them: they are the time stamps of the library header and of the 126 cell definitions (1,008 in the cell headers, 8 in the library header). The XOR of the two files is empty on all 43 layers, and cell names, text labels and properties are equal. The same script, run on release 1.0's rebuild, found that its 762 differing bytes were time stamps of the same records too (runs/release-1.0.rst).

``signoff run signoff/jubbah_itp.toml -j 8 --release`` then gave SIGNOFF PASS in 665 s. Lock is N/A in the clone, which lies outside the project root; in the working checkout ``signoff lock`` gives LOCK PASS on the same files.

The selftest of the project's checks ran on the release's 1.0 databases and views and caught 12 of 12 planted faults, three of them new: an early model with the late clock-to-output, a stale model beside the four, and one M2 shape of the GDS moved by 0.072 um (``FAIL geometry: XOR not empty on 20/0``). ``make checks-selftest`` itself stopped at fe0c7de with ``No rule to make target 'export'``, because a target-specific ``export`` of VIEWS_DIR lacked its value. The selftest script and the core-size fault were therefore run by hand in the clone with the same settings (``VIEWS_DIR=build/views FLOW_CONSTRAINTS_DIR=flow/constraints scripts/checks_selftest.sh``), and the Makefile line was fixed after the tag.

The 1.0 GHz grade
-----------------

The grade's run is its third attempt, after runs g01 (1.0's flow at the grade's period) and g02 (reset trees, which failed sign-off's port skew by 1.3 ps). It moves a clock leaf up the tree from 25 ps of lateness (against 35 in g02) and swaps the clock buffers of late port registers to SLVT before the ECO.

.. code-block:: text

   [INFO FLW-0951] reset trees: 5 nets, 158 buffers removed, 221 inserted, 3 loads moved up for timing
   [INFO FLW-0310] 24 leaves with port registers moved up the tree
   clock tree      worst port register 37.1 ps after the mean at SS (u_records.record_older[57])
   routed          slow setup 26.4  hold -4.0;  fast hold -16.5
   [INFO FLW-0530] worst port register 45.7 ps after the mean at SS (u_update.resolve_ready$_DFF_P_/CLK), limit 45.0 ps
   [INFO FLW-0535] 1 clock buffers swapped to SLVT: clkbuf_leaf_137_clk_regs
   [INFO FLW-0501] before the ECO: setup 26.547208875626893 hold -16.495332877397573 slew 0 capacitance 0 fanout 0
   [INFO FLW-0503] 12 new or resized cells
   ECO             slow setup 27.9  hold 19.6;  fast hold 2.1
   SIGNOFF OPEN jubbah_itp_1000 (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 target(s) missed

Moving 24 leaves at the tree made hold at FF worse after routing (-16.5 ps against -0.8 ps in g02), which the ECO repaired with three buffers of its own and the resizer's. Sign-off passed every check that does not need the testbench: slack in both modes at SS, TT and FF, clocks (port registers within 44.7 ps of the mean at SS, limit 50), electrical, routing, DRC, LVS, equivalence, crossings, structure, placement, the power grid and the goals on area. What stays open are the items that the locked testbench cannot run at 1.000 ns, each listed in signoff/pending with its cause: bench, gatesim, coverage, mutants, power, IR drop and the two bench-rate goals. The grade is therefore not signed off, and ``signoff run --release`` was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - g01
     - g02
     - Release 1.1
   * - setup at SS (sign-off)
     - +12.6 ps
     - +17.4 ps
     - +27.9 ps
   * - hold at FF (sign-off)
     - +2.2 ps
     - +2.1 ps
     - +2.1 ps
   * - hold at SS (sign-off)
     - +14.1 ps
     - +2.2 ps
     - +19.6 ps
   * - port registers from the mean at SS
     - 49.1 ps
     - 51.3 ps (fails)
     - 44.7 ps
   * - clock skew at SS
     - 86.7 ps
     - 88.3 ps
     - 92.0 ps
   * - worst core reset path (endpoint_classes.tcl)
     - +29.4 ps
     - +94.0 ps
     - +102.8 ps
   * - worst update target path
     - +23.6 ps
     - +17.4 ps
     - +56.3 ps
   * - worst resolve tag path
     - +12.6 ps
     - +24.7 ps
     - +27.9 ps
   * - placed cells
     - 37,567
     - 37,511
     - 37,615
   * - SLVT share (check_targets.tcl)
     - not measured
     - not measured
     - 0.64% (240 cells)
   * - stage balance S2 to S4
     - not measured
     - not measured
     - 72.6 ps (S2 357.1, S3 429.7, S4 393.9 ps)
   * - wire length
     - 296,290 um
     - 298,279 um
     - 298,090 um

The grade's make ran 2,973 s up to its GDS stage at d059560 and 2,761 s from the ECO on at fe0c7de, and ended with exit 0. ``make GRADE=1000 checks`` passed on the ECO database: scripts/check_targets.tcl missed no target (utilization 59.49%, SLVT 0.64%, 37,615 placed cells, stage spread 72.6 ps, fanout at most 14), all eight chains shifted correctly (1,226 to 1,227 flops), check_shift_capture proved 352 endpoints and one first stage with the grade's shift.sdc, the four-state reset run passed, and check_views passed every item on the grade's views (with flow/grade_1000/func.sdc and the grade's sign-off figures).

A second sign-off of the grade with ``--record`` (SIGNOFF OPEN, the same 20 checks passing and record then N/A) wrote the release's figures for jubbah_itp_1000 into runs/signoff.csv in place of run g02's: setup +27.9 ps, hold +2.1 ps, 6,426.5 um2 of cells and 298,090 um of wire.

CI, ``.ci/run`` from a clean clone with an empty HOME, passed at commit 9d15503 in 915 s, with the grade's lock, design and early checks in it. The later commits change the grade's flow files, the Makefile's grade parts, documents and run records.
