Release 1.3: version 1.3 (functional ECO 1), version 1.0 and the 1.0 GHz grade
================================================================================

Release 1.3 brings version 1.3, functional ECO 1 (``CTRL.ALLOC_OFF``, doc/plan.rst, Version 1.3: allocation off), made on the 1.0 database as a scripted stage and signed off in its own configuration, signoff/jubbah_itp_eco1.toml. All three designs were built from one clean clone of commit 958aa52 (tag v1.3) with an empty build folder, at eight threads each: ``make signoff`` for version 1.0, which goes on to the ECO on the 1.0 database just signed off and signs that off too, and ``make signoff-1000`` for the grade beside it. Every stage of all three ran at that one commit, from synthesis to the ECO, the views, sign-off and the project's checks. Afterwards, in the same clone and at the same commit: ``signoff run --release`` for each of the three configurations, ``make checks-selftest``, ``make gds-compare`` for 1.0 and the grade against the reference build below, and ``make VARIANT=eco1 eco1-images`` for the picture.

.. image:: img/release-1.3-eco1-die.png

The picture is the ECO 1 database of this release, with the 21 cells of the ECO highlighted.

The reference build
-------------------

The databases of run r06 and of release 1.2, the references of earlier releases, were not on the machine that built this release. Tag v1.2 was therefore built again beside it, in a clone of its own with an empty build folder (``make eco`` and ``make GRADE=1000 eco`` at eight threads, at lower priority), and stands in as the reference. Its 1.0 build reached the ECO stamp (routing 3,664 s, ECO 3,154 s) and its grade build ended with exit 0 after 10,011 s. Release 1.2 had found its 1.0 databases byte-identical to r06's, so 1.0 compared with this build is 1.0 compared with r06 at one remove. The stages ran 1.3 to 3.5 times slower than in release 1.2 (synthesis 69 s against 53 s, routing 5,260 s against 1,525 s for 1.0), because four builds at eight threads shared the machine's 15 cores during routing: the release's two and the reference's two. The reference ran at lower priority, but the kernel's automatic process grouping gave each of the three process groups an equal share of the processor until the groups' own priorities were set, during routing.

Version 1.0
-----------

``make signoff`` for 1.0 (synthesis 69 s, floorplan 216, placement 880, clock tree 440, routing 5,260, GDS 735, ECO 1,976, then views, sign-off and checks) printed:

.. code-block:: text

   [INFO FLW-0501] before the ECO: setup 26.625368576560504 hold -2.411029709215029 slew 0 capacitance 0 fanout 0
   [INFO FLW-0503] 13 new or resized cells
   [INFO FLW-0504] 26 nets to route again
   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 target(s) missed
   scan shift: 8 of 8 chains pass on .../build/flow/results/asap7/jubbah_itp/eco/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s)
   views: 0 failed in 270 s

These lines are release 1.2's to the digit. The routed and ECO databases (base/5_route.odb, base/6_final.odb, eco/6_final.odb), their DEF and Verilog and the ECO's SDC are byte-identical to the reference build's. The SPEF files differ only in their ``*DATE`` line. ``make gds-compare`` against the reference's GDS found the XOR empty on all 43 layers, cell names (127), labels and properties equal, and 508 differing bytes, all of them time stamps (504 in the 126 cell headers, 4 in the library header). Sign-off's figures are r06's: setup +26.6 ps at SS (``u_update.u1_write_parity[7]``), hold +2.2 ps at FF and +13.0 ps at SS, 37,285 placed cells, 294,283 um of wire, mutants 29 of 30 and 20 of 20, coverage 100% of lines (467) and branches (157), power 86.86 mW and IR drop 1.99% and 2.41%.

``signoff run signoff/jubbah_itp.toml -j 8 --release`` then gave ``SIGNOFF PASS jubbah_itp: 28 passed`` in 1,093 s.

The 1.0 GHz grade
-----------------

``make signoff-1000`` ended with exit 0 after 11,805 s (synthesis 73 s, floorplan 220, placement 942, clock tree 531, routing 5,556, GDS 690, ECO 2,106, then views, sign-off and checks):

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
   views: 0 failed in 376 s

These are release 1.2's lines, and sign-off's figures are release 1.2's: setup +27.9 ps at SS, hold +2.1 ps at FF and +19.6 ps at SS, 37,615 placed cells, 298,090 um of wire, power 97.48 mW, IR drop 2.22% and 2.69%, mutants 29 of 30 and 20 of 20, coverage 100% of lines and branches, all at 1.000 ns.

As run g03 found, the grade's databases are byte-identical to the reference's up to the clock tree (base/3_place.odb, base/4_cts.odb) and differ from global routing on: 5_1_grt.odb, 5_route.odb and both 6_final.odb have the reference's length and first differ about 551 kB into the file, in the library part, where g03 placed the difference. What they hold as a design is equal: base/6_final.v, base/6_final.def, eco/6_final.v, eco/6_final.def and eco/6_final.sdc are byte-identical to the reference's, and the SPEF files differ only in their ``*DATE`` line. ``make GRADE=1000 gds-compare`` found the XOR empty on all 43 layers, cell names (138), labels and properties equal, and 552 differing bytes, all in time stamps (548 in the 137 cell headers, 4 in the library header).

``signoff run signoff/jubbah_itp_1000.toml -j 7 --release`` then gave ``SIGNOFF PASS jubbah_itp_1000: 28 passed`` in 1,228 s.

Version 1.3 (functional ECO 1)
------------------------------

``make signoff``, after signing 1.0 off, made the synthesis of the patched RTL (build/synth_eco1, 35,398 cells), ran flow/scripts/eco1.tcl on the ECO database of 1.0 that it had just signed off (1,972 s at eight threads), wrote the views of the result and signed it off with signoff/jubbah_itp_eco1.toml. The whole target, 1.0 and version 1.3 together, ended with exit 0 after 14,918 s. The stage printed the lines of run e02:

.. code-block:: text

   [INFO FLW-0601] u1_write setup slack before: 26.6 ps (slow corner, 1.0 parasitics)
   [INFO FLW-0601] register u_apb.apb_ctrl\[4\]$_DFF_P_ on clknet_2_2__leaf_apb_pclk
   [INFO FLW-0601] register u_apb.apb_word\[6\]$_DFF_P_ on clknet_2_3__leaf_apb_pclk
   [INFO FLW-0601] register u_apb.apb_read_data\[4\]$_DFF_P_ on clknet_2_0__leaf_apb_pclk
   [INFO FLW-0601] register u_apb.core_ctrl\[4\]$_DFF_P_ on clknet_leaf_141_clk_regs
   [INFO FLW-0601] tie cell jubbah_itp_36 removed
   [INFO FLW-0601] output buffer eco1_cell_28 drives apb_prdata[4]
   [INFO FLW-0601] scan: u_apb.core_ctrl[4]$_DFF_P_ follows u_apb.core_ctrl[3]$_DFF_P_ on chain 0
   [INFO FLW-0601] ctrl[1]: eco1_cell_31 (AND2x2_ASAP7_75t_L) on _00004_ for 5 update loads
   [INFO FLW-0601] ctrl[1]: eco1_cell_33 (OR2x2_ASAP7_75t_L) on _24628_ for 1 update loads
   [INFO FLW-0601] ctrl[2]: eco1_cell_35 (AND2x2_ASAP7_75t_L) on _00017_ for 3 update loads
   [INFO FLW-0601] ctrl[3]: eco1_cell_37 (AND2x2_ASAP7_75t_L) on net3797 for 4 update loads
   [INFO FLW-0601] base miss write: eco1_cell_39 on _26835_ for 2 loads
   [INFO FLW-0601] cells added by the patch: 21
   [INFO FLW-0601] nets changed by the patch: 48
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0601] cells added after repair: 0
   [INFO FLW-0601] u1_write setup slack after: 26.8 ps (slow corner, estimated parasitics on changed nets)
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS jubbah_itp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   0 target(s) missed
   scan shift: 8 of 8 chains pass on .../build/flow/results/asap7/jubbah_itp/eco1/6_final.odb
   PASS check_shift_capture
   reset xcheck: 0 failure(s) on .../build/eco1/src
   views: 0 failed in 311 s

The three ``pclk`` registers joined chain 1 after their neighbours of the APB unit and the ``clk`` register chain 0, so the chains hold 1,227 and 1,230 flops against 1,226 and 1,227 in 1.0, and the eight stay within 0.3% of each other. The detailed router went from 188 violations on the stripped nets to 0 in four passes. Sign-off's figures are run e02's, in the row that it records in runs/signoff.csv and in the rest:

.. list-table:: Version 1.3, run e02 and this release (sign-off)
   :header-rows: 1

   * - Figure
     - e02
     - Release 1.3
   * - Setup, func SS
     - +28.2 ps, ``u_update.u1_write_parity[7]``
     - +28.2 ps (0.028153 ns), ``u_update.u1_write_parity[7]``
   * - Hold, func FF and SS
     - +2.2 ps and +13.0 ps
     - +2.2 ps (0.002196 ns) and +13.0 ps
   * - Cells added, removed, resized, moved
     - 21, 1, 0, 0
     - 21, 1 (``jubbah_itp_36``), 0, 0
   * - Nets rerouted
     - 55
     - 55
   * - Placed cells, cell area
     - 37,305, 6,389.12 um2
     - 37,305, 6,389.12 um2
   * - Wire length
     - 294,561 um
     - 294,561 um
   * - Power (TT, workload), IR drop VDD and VSS
     - 86.86 mW, 1.99% and 2.41%
     - 86.86 mW, 1.99% and 2.41%
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - 0 changes
     - 0 changes
   * - Coverage, mutants (patched RTL)
     - 100% and 100%, 29 of 30 and 20 of 20
     - 100% and 100%, 29 of 30 and 20 of 20

The ``u1_write_*`` endpoints gained 1.6 ps at sign-off against 1.0 (+26.6 to +28.2 ps), as in e02. The project's checks passed on the ECO database: utilization 59.25%, SLVT 0.35% (132 of 37,305 cells), register fanout at most 14, and every chain shifted with 0 bits wrong. e02's database was not on this machine, so the ECO database was compared with e02's by these figures only, not by its bytes.

``signoff run signoff/jubbah_itp_eco1.toml -j 8 --release`` then gave ``SIGNOFF PASS jubbah_itp_eco1: 29 passed`` in 828 s, the ``[frozen]`` table and the ECO's own goals among them.

Project checks on planted faults
--------------------------------

``make checks-selftest`` ran in the clone on the release's 1.0 databases and views and ended with exit 0 after 1,135 s, every planted fault caught:

.. code-block:: text

   PASS check_targets on fanout_30.odb: caught (register fanout      max 32 loads (u_select.s4_valid$_DFF_P_), 1 of 5718 over   <= 24 loads ...)
   PASS scan_shift on broken_chain.v: caught (FAIL chain 3: 1227 flops, inverted, 43 of 65 bits wrong at scan_out (first at cycle 1227), ...)
   PASS check_views on a stale model beside the four: caught (FAIL liberty files: jubbah_itp_slow.lib beside the models)
   PASS gds_compare on a moved M2 shape: caught (FAIL geometry: XOR not empty on 20/0)
   11 passed, 0 failed
   PASS core_size at a 50% target: caught ([ERROR FLW-0201] the netlist fills 55.98% of the fixed core, over 50% + 3)

``make GRADE=1000 checks-selftest`` then ran on the grade's databases and views, with the grade's constraints, and also caught every fault (11 passed, 0 failed, and the core-size fault) with exit 0 after 925 s. The target was not run on the ECO 1 database: its planted faults are those of 1.0's checks, which ``make VARIANT=eco1 checks`` runs unchanged.


``.ci/run`` from a clean clone with an empty HOME passed at commit 1617e30, which adds this record, in 1,155 s: the three function configurations, the flow to placement with the early checks of 1.0 (synthesis 76 s, floorplan 241, placement 702), the grade's synthesis and early checks, ``make cases-check`` and ``make cases-eco1-check`` (every goal reached, both trace sets and the ECO's equal to the committed ones), the period check and the model's unit tests (11 and 14 tests). Each ``signoff run`` there is partial by design (``--only`` or ``--early``) and passed every check it ran.

Status and figures at release 1.3
---------------------------------

The README gives each target with its figure and the tool that measured it. The notes and figures that stood beside them at this release are kept here, each with the run that made it.

Sign-off of 1.0 and its limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 1.0 passes sign-off under the limits fixed at RTL freeze, the cell limit of 48,000 and the die-area goal among them, and the view check is among the project's checks that pass on it. The placed-cell target began as an estimate of about 48,000 and was corrected at freeze to the measured size. Run r06 places 37,285 cells at eight tagged tables, the largest count allowed, with nothing padded or cut. Run r06 was rebuilt from placement at commit fd22b3f, whose flow is that of release 1.0. Run r05 was the last full rebuild before it (runs/r05-signed-off.rst).

Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

The routed figures of 1.0 come from ``signoff run signoff/jubbah_itp.toml -v --record`` on the ECO variant of run r06, whose main figures are recorded in runs/signoff.csv, and from ``make checks`` on the same database with extracted parasitics. The bench, coverage, gate-level and mutant figures of 1.0 come from the same sign-off run.

The grade's figures come from the release run of version 1.2, ``signoff run signoff/jubbah_itp_1000.toml`` and ``make GRADE=1000 checks`` on the grade's ECO variant. Its testbench, gate-level, coverage, mutant, power and IR-drop checks and both bench-rate goals are measured at 1.000 ns on the traces of its own period (runs/t01-testbench-both-periods.rst).

The figures of version 1.3 come from ``signoff run signoff/jubbah_itp_eco1.toml -v --record`` on the database of run e02 and from the project's checks on it.

The port slacks were tabulated from sign-off's output by scripts/port_slack.py, those of version 1.3 from the sign-off output of run e01.

Constraints and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

func.sdc and shift.sdc set 35 ps of setup and 10 ps of hold uncertainty on every clock, derates of 0.95 and 1.05 on cells and nets, and derates of 0.90 and 1.10 on ``fakeregfile_128x64``. Sign-off's sdc check found them in force at SS, TT and FF on run r06. The grade sets the same in flow/grade_1000/func.sdc and shift.sdc, version 1.3 uses the SDC files of 1.0, and sign-off found both in force.

Sign-off counts the port budgets from the register nearest the mean clock arrival. Some ports share the budget of a port group in the README's targets. Their slacks are given below as setup at SS and hold at FF, from sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - 1.0 (r06)
     - Grade (release 1.2)
     - 1.3 (e02)
   * - ``res_ready``
     - that of the resolve ports, out (640 ps, grade 545 ps)
     - +186.7 / +74.6 ps
     - +154.4 / +91.0 ps
     - +185.4 / +76.1 ps
   * - ``fetch_req_ready``, ``fetch_hist_ready``
     - that of the prediction outputs (590 ps, grade 502 ps)
     - +140.0 / +77.4 ps
     - +109.6 / +66.8 ps
     - +138.6 / +79.0 ps
   * - APB outputs
     - 4 ns
     - +5,782.4 / +46.6 ps
     - +5,778.4 / +46.4 ps
     - +5,782.4 / +46.4 ps

The hold at FF of version 1.3's input ports lies 1.5 to 2.0 ps below 1.0's. With the new sinks another register is nearest the mean clock arrival (``u_history.hist_checkpoint[374]`` in place of ``u_update.u0_target[23]`` on ``clk``, and ``u_apb.apb_read_data[11]`` in place of ``u_apb.apb_word[1]`` on ``pclk``).

Other figures
~~~~~~~~~~~~~

At the floorplan the netlist of 1.0 fills 55.98% of the fixed core and 56.57% with the tap cells (runs r02 and r06). The grade has the same netlist and core, and version 1.3 keeps the 1.0 floorplan.

The eight scan chains of 1.0 run in clock-tree order, and scripts/scan_shift.py shifted each of them correctly on the netlist after the ECO.

The stage balance is measured by scripts/check_targets.tcl with extracted parasitics. For version 1.3 it is 75.4 ps (S2 568.2, S3 565.0, S4 492.7 ps).

In the grade and in version 1.3, as in 1.0, none of the 5,718 registers drives more than 24 loads.

On 1.0, sign-off's routing check found no net above M7 and no supply above M9, and no signal wire lies on M1, M8 or M9. The same check passed on the grade and on version 1.3.

Version 1.3's own targets
~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/jubbah_itp_eco1.toml sets these targets of its own on the change. Run e02 and this release met every one of them, with the figures of section "Version 1.3 (functional ECO 1)" above.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Cells moved
     - 0
   * - Cells removed
     - at most the tie cell of ``apb_prdata[4]``
   * - Cells added
     - 21 to 35 (the patch's 21 and room for repair)
   * - Nets rerouted
     - at most 100 (the patch's 48 and room for repair and neighbours)
   * - Setup slack of ``u_update.u1_write_*`` at SS
     - at least 0
   * - Ports, pin shapes, pin order, outline, placement, clock tree
     - unchanged but for the four new registers and the tie cell

Build and test commands
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds every stage from a clean checkout to GDS and the hand-off views (``make views``), runs the sign-off command and then the project's checks (``make checks``). It then makes version 1.3 on the new 1.0 database (``make eco1``, which runs flow/scripts/eco1.tcl) and does the same for it (``make VARIANT=eco1 views``, its sign-off and ``make VARIANT=eco1 checks``). The target fails if any of these fails. ``make signoff-1000`` does the same for the grade in folders of its own (build/synth_1000, build/flow_1000, build/views_1000), and ``make GRADE=1000 <target>`` runs any target for it.

``make ci`` runs the flow through placement (synthesis, floorplan, scan swap, global placement, scan stitching, detailed placement) with its checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a miss of the floorplan and scan targets. It writes both sets of traces again and compares them with the committed ones (``make cases-check``), and runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutants checks, and ``signoff run --early`` on the placed database. The testbench is run on each period's traces at the other period, where it must stop (scripts/bench_period_check.sh). For the grade, CI runs the lock, design and bench checks and ``signoff run --early`` on its synthesized netlist. For the ECO, it writes the traces again and compares them (``make cases-eco1-check``), and runs the patched model's self-test and the lock, design and bench checks of its configuration. The four-state reset run comes last. The flow and the function checks of 1.0, the grade and the ECO run side by side.

The sign-off command checks what it can measure, and the project's own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scripts/check_targets.tcl
     - utilization, SLVT share, stage balance, register fanout, placed cells, clock skew and insertion delay
   * - scripts/scan_shift.py
     - a shift through every chain of the netlist
   * - scripts/check_shift_capture.tcl
     - the proof behind the hold exceptions of shift.sdc (every endpoint ignores its input while ``scan_en`` is 1)
   * - scripts/reset_xcheck.sh
     - no unknown control output after reset, in Icarus
   * - scripts/check_floorplan.tcl
     - floorplan and scan targets
   * - flow/scripts/core_size.tcl
     - the netlist against the fixed outline
   * - scripts/check_views.py
     - the LEF, the early and late Liberty models at SS and FF, and the SDC view against the database

``make checks-selftest`` shows each of them failing on a planted fault. Two reports support closure without judging it. ``make correlation`` sets the flow's worst endpoints beside those of a sign-off run for each mode and corner (scripts/timing_correlation.tcl and .py), and scripts/hold_classes.tcl counts hold buffers by the class of endpoint they serve.
