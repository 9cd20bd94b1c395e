Run g02: the core reset as placed buffer trees
==============================================

Run g02 is run g01 with one change, the reset trees of flow/scripts/reset_tree.tcl (doc/plan.rst, Reset trees), which the grade sources right after global placement. The trees replace the placement's buffer chains on the five nets that carry the core reset, and their nets stay dont_touch until the clock-tree stage. It was built in a trial folder (GRADE_WORK=flow_1000b): placement 555 s, clock-tree stage 312 s, routing 1,492 s, GDS 422 s and ECO 988 s, at eight threads.

.. image:: img/g02-routed.png

.. code-block:: text

   [INFO FLW-0950] reset net _12496_ from _32555_ (AND2x6_ASAP7_75t_L): 1420 buffered loads, 2 unbuffered, 3 levels, buffers per level from the leaves {95 6 1}, max fanout 16, max net span 166.9 um
   [INFO FLW-0950] reset net _12498_ from _32557_ (NOR2x2_ASAP7_75t_L): 974 buffered loads, 1 unbuffered, 3 levels, buffers per level from the leaves {61 4 1}, max fanout 16, max net span 86.1 um
   [INFO FLW-0951] reset trees: 5 nets, 158 buffers removed, 221 inserted, 3 loads moved up for timing
   [INFO FLW-0952] 226 nets cleared of dont_touch
   cts      [INFO RSZ-0094] Found 11 endpoints with setup violations.      (g01: 38)
            [INFO RSZ-0051] Resized 105 instances: 9 up, 0 up match, 0 down, 96 VT
            [INFO RSZ-0032] Inserted 1363 hold buffers.                   (g01: 1406)
            slow  setup 16.8  hold 12.2;  fast hold 3.8
   grt      [INFO RSZ-0094] Found 6 endpoints with setup violations.       (g01: 159)
   routed   slow  setup 17.4;  fast hold -0.8
   ECO      [INFO FLW-0509] round 1: hold buffer eco_hold_0 in front of g_table[2].u_table.s2_tag[9]$_DFF_P_/D
            slow  setup 17.4;  fast hold 2.1

Global routing had no overflow on any layer, and the detailed route ended with no violation.

.. list-table:: Worst setup slack at SS by startpoint class, after the ECO (scripts/endpoint_classes.tcl)
   :header-rows: 1

   * - Class
     - g01
     - g02
   * - core reset
     - +29.4 ps (63 endpoints within 50 ps)
     - +94.0 ps, to ``fetch_hist_ready`` (none within 50 ps)
   * - update target
     - +23.6 ps
     - +17.4 ps
   * - resolve tag
     - +12.6 ps
     - +24.7 ps
   * - stall
     - +42.6 ps
     - +41.7 ps
   * - report tag
     - +30.7 ps
     - +52.5 ps
   * - held APB word
     - +236.9 ps
     - +242.0 ps

With the trees no reset path is near critical. The worst path of the block is again the update target's, ``u_update.u0_target[34]`` to ``u_update.inject_armed``.

Sign-off
--------

``signoff run signoff/jubbah_itp_1000.toml -j 8 -v --record`` on the ECO variant ended in SIGNOFF FAIL on one check. The items that the locked testbench cannot run at 1.000 ns were listed as pending and reported open.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 352 s
           fail port_skew/func/SS/clk: 0.051296 ns (at most 0.05), u_records.record_ckpt[1]$_DFF_P_/CLK at 0.3423, mean 0.291; 8 of 511 port registers over
   SIGNOFF FAIL jubbah_itp_1000 (not signed off): 20 passed; failed: clocks; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +17.4 ps at SS, hold +2.1 ps at FF and +2.2 ps at SS, with 37,511 placed cells and 298,279 um of wire. Its figures went into runs/signoff.csv. The port registers of the grade must lie within 50 ps of the mean clock arrival (5% of the period), against 58.8 ps in 1.0. The flow moves a leaf one buffer up the tree when a port register on it is more than PORT_ADVANCE_PS late at the clock-tree stage, 35 ps as in 1.0. ``u_records.record_ckpt[1]`` was 34.2 ps late there, so its leaf stayed, and routing added 17 ps. Run g01 had passed with 49.1 ps.

Fix
---

The grade moves a leaf from 25 ps (set in flow/grade_1000/cts_prepare.tcl, so the placement is not redone), which leaves 25 ps for routing under the 50 ps limit. The next run of the grade is the release run of version 1.1 (runs/release-1.1.rst).

Not kept
--------

After the run the trial folder was renamed to build/flow_1000. The stamps of the later stages hash the folder's own name, so ``make GRADE=1000 views`` took the placement for changed and began it again, which deleted the placement's databases and reports before it was stopped. The routed and ECO databases were not touched, and the figures above come from the logs of the run and from saved copies of its ECO database. The stamps were then rewritten for the new name. GRADE_WORK now carries a note that a trial folder cannot be renamed into place.
