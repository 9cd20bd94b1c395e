Release 1.2: version 1.0 and the 1.0 GHz grade, both signed off
================================================================

Release 1.2 brings the testbench that runs at either period (runs/t01-testbench-both-periods.rst) and signs the 1.0 GHz grade off beside version 1.0. Both were built from one clean clone of commit f711d19 (tag v1.2) with an empty build folder, side by side at eight threads each: ``make signoff`` for 1.0 and ``make signoff-1000`` for the grade. Every stage of both ran at that one commit, from synthesis to the ECO, the views, sign-off and the project's checks. Afterwards, in the same clone and at the same commit: ``signoff run --release`` for each, ``make checks-selftest``, ``make gds-compare`` for each against the last build of the same design, and ``make GRADE=1000 routed-image`` for the picture below.

.. image:: img/release-1.2-grade-routed.png

The picture is the grade's ECO database of this release.

Version 1.0
-----------

``make signoff`` ended with exit 0 after 5,067 s (synthesis 53 s, floorplan 155, placement 476, clock tree 236, routing 1,525, GDS 384, ECO 1,074, then views, sign-off and checks):

.. code-block:: text

   [INFO FLW-0501] before the ECO: setup 26.625368576560504 hold -2.411029709215029 slew 0 capacitance 0 fanout 0
   [INFO FLW-0503] 13 new or resized cells
   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 target(s) missed
   scan shift: 8 of 8 chains pass on .../build/flow/results/asap7/jubbah_itp/eco/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s)
   views: 0 failed in 239 s

The base and ECO databases (base/6_final.odb and eco/6_final.odb) are byte-identical to run r06's, and so are the figures: setup +26.6 ps at SS, hold +2.2 ps at FF, 37,285 cells, mutants 29 of 30 and 20 of 20, coverage 100% of lines and branches, power 86.86 mW and IR drop 1.99% and 2.41%. ``make gds-compare`` against r06's GDS found the XOR empty on all 43 layers, cell names, labels and properties equal, and 1,016 differing bytes, all of them time stamps (1,008 in the 126 cell headers, 8 in the library header).

``signoff run signoff/jubbah_itp.toml -j 8 --release`` then gave ``SIGNOFF PASS jubbah_itp: 28 passed`` in 527 s.

The 1.0 GHz grade
-----------------

``make signoff-1000`` ended with exit 0 after 5,407 s (synthesis 53 s, floorplan 159, placement 484, clock tree 265, routing 1,697, GDS 398, ECO 1,105, then views, sign-off and checks):

.. code-block:: text

   [INFO FLW-0951] reset trees: 5 nets, 158 buffers removed, 221 inserted, 3 loads moved up for timing
   [INFO FLW-0310] 24 leaves with port registers moved up the tree
   [INFO FLW-0530] worst port register 45.7 ps after the mean at SS (u_update.resolve_ready$_DFF_P_/CLK), limit 45.0 ps
   [INFO FLW-0535] 1 clock buffers swapped to SLVT: clkbuf_leaf_137_clk_regs
   [INFO FLW-0501] before the ECO: setup 26.547208875626893 hold -16.495332877397573 slew 0 capacitance 0 fanout 0
   [INFO FLW-0503] 12 new or resized cells
   SIGNOFF PASS jubbah_itp_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 target(s) missed
   scan shift: 8 of 8 chains pass on .../build/flow_1000/results/asap7/jubbah_itp/eco/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s)
   views: 0 failed in 201 s

Sign-off passed in both modes at SS, TT and FF with nothing pending, and measured at 1.000 ns what release 1.1 could not:

.. code-block:: text

   bench run/test=workload BENCH PASS                 (and the ten other runs)
   bench clock/clk period_ns is 1.0; the runs applied 1.0 ns
   gatesim final/test=resets passes from seed1, seed2, seed3, ones      (22 of 22 items, 88 runs)
   coverage lines 100 % (at least 90), 467 of 467 covered; branches 157 of 157
   mutants all 29 of 30 caught; control 20 of 20 caught
   power total 97.48 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 2.22 % (at most 3), 15.5 mV at g_table[5].u_table.u_sram.u_macro (63.418, 47.184)
   ir drop/VSS 2.6904 % (at most 3), 18.8 mV at g_table[5].u_table.u_sram.u_macro (63.418, 46.8)
   clocks port_skew/func/SS/clk 0.044699 ns (at most 0.05), 0 of 511 port registers over
   slack setup/func/SS 0.027884 ns, res_tag[0] to u_records.read_slice[7].u0_read_select[6]$_DFF_P_/D
   slack hold/func/FF 0.002131 ns, u_update.u1_write_target[24]$_DFF_P_/QN to g_table[5].u_table.u_sram.u_macro/wdata_in[28]

``make GRADE=1000 checks`` (part of the target) gave the figures of release 1.1: utilization 59.49%, SLVT 0.64% (240 of 37,615 cells), stage spread 72.6 ps (S2 357.1, S3 429.7, S4 393.9 ps), register fanout at most 14, clock skew 92 ps at SS and 66 ps at FF.

``signoff run signoff/jubbah_itp_1000.toml -j 7 --release`` then gave ``SIGNOFF PASS jubbah_itp_1000: 28 passed`` in 662 s. The grade had no release run before.

Equal to release 1.1?
~~~~~~~~~~~~~~~~~~~~~

The grade's design is that of release 1.1, but its databases are not byte-identical to it:

- Up to the clock tree they are (3_place.odb and 4_cts.odb compared with ``cmp``).
- From global routing on, the .odb files differ: 5_1_grt.odb is 28 bytes longer than release 1.1's, and the later databases, base/6_final.odb and eco/6_final.odb among them, differ from there on. The first difference lies 551 kB into the file, in the library part, just after the register-file macro's master, where a list of object indices stands in another order. Global routing is the stage that first runs the router's pin-access step, on eight threads, and that step writes its results into the library part; the order of such a list is the likely cause. This was not proved.
- What the databases hold as a design is equal. The DEF and Verilog written from the routed database (base/6_final.def, base/6_final.v) and from the ECO database (eco/6_final.def, eco/6_final.v), and the ECO's SDC, are byte-identical to release 1.1's. The base SPEF differs only in its ``*DATE`` line. ``make GRADE=1000 gds-compare`` against release 1.1's grade GDS found the XOR empty on all 43 layers, cell names, labels and properties equal, and 828 differing bytes, all in time stamps (822 in the 137 cell headers, 6 in the library header). Sign-off's figures are release 1.1's to the last digit (setup +27.9 ps, hold +2.1 ps, 6,426.5 um2, 298,090 um of wire), and those that release 1.1 could not measure are t01's.

Version 1.0's databases came out byte-identical to r06's through the same stages, in the same clone and at the same time, so the difference is specific to the grade's run. Release 1.1's grade stages ran in a clone at another path, which no database of 1.0 records either.

Project checks on planted faults
--------------------------------

``make checks-selftest``, the tag's own make target, ran in the clone on the release's 1.0 databases and views and ended with exit 0 after 693 s, every planted fault caught:

.. code-block:: text

   PASS check_targets on fanout_30.odb: caught (register fanout      max 32 loads (u_select.s4_valid$_DFF_P_), 1 of 5718 over   <= 24 loads                FAIL)
   PASS check_views on a stale model beside the four: caught (FAIL liberty files: jubbah_itp_slow.lib beside the models)
   PASS gds_compare on a moved M2 shape: caught (FAIL geometry: XOR not empty on 20/0)
   11 passed, 0 failed
   PASS core_size at a 50% target: caught ([ERROR FLW-0201] the netlist fills 55.98% of the fixed core, over 50% + 3)

``make GRADE=1000 checks-selftest`` then ran on the grade's databases and views, with the grade's constraints, and also caught every fault (11 passed, 0 failed, and the core-size fault) with exit 0 after 732 s.

Before the tag, the same target ran at f711d19 on release 1.1's 1.0 build and caught 11 of 11 in the script and the core-size fault (602 s).

CI
--

``.ci/run`` from a clean clone with an empty HOME passed at commit ea882f3 in 937 s, with ``make cases-check`` (every goal reached, both sets of traces equal to the committed ones), the period check and the grade's bench (11 of 11). It passed again at commit 296807c, which adds this record to the tag's tree, in 1,104 s, while the grade's selftest ran beside it.
