Run e03: functional ECO 2 on the databases of 1.3, the grade and 1.4
=====================================================================

Run e03 is the first layout run of functional ECO 2 (register writes in a held core reset, doc/plan.rst, section "ECO 2: register writes in a held core reset"). It made the change of eco/eco2/rtl.patch with flow/scripts/eco2.tcl on three hand-off databases: version 1.3 (the ECO 1 database of 1.0), the 1.0 GHz grade, and version 1.4 (the compact layout), and signed each result off with its own configuration.

The build
---------

The machine that held the earlier builds was replaced, so no database of an earlier run was at hand. Every stage was therefore built again from synthesis in one clean clone with an empty build folder, at eight threads per build: ``make eco2``, ``make LAYOUT=compact eco2`` and ``make GRADE=1000 eco2``. The three builds ran side by side. To avoid oversubscribing the 15 cores, the grade's build ran at the lowest scheduling priority (nice 19), so it took only the cycles that the other two left free. The sign-off runs and checks of the hand-off databases ran at nice 10 beside the ECO stages. The grade's stage times therefore include time spent waiting for the cores.

The clone was made at commit 88b508f. The stages from synthesis to ``eco1`` ran there. The ``eco2`` stage stopped on 1.3's and the compact layout's databases (first attempt, below). The clone was then moved to 05010c0, whose only change is flow/scripts/eco2.tcl. ``make eco2`` found every earlier stage's inputs unchanged (the stamps hash the inputs' contents) and ran the ``eco2`` stage alone. The grade's build had not yet reached its ``eco2`` stage, which ran with the script of 05010c0. Sign-off, checks and pictures ran at 05010c0. In the clone, 47e344c's Makefile and flow/scripts/eco1_image.tcl stood in for 05010c0's. Those two files are not stage inputs, and only the target ``eco2-images`` differs.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Build
     - synth
     - floorplan
     - place
     - cts
     - route
     - gds
     - eco
     - eco1
     - eco2
   * - 1.0, then 1.3, then ECO 2
     - 31
     - 99
     - 378
     - 215
     - 1,319
     - 329
     - 771
     - 840
     - 862
   * - compact (1.4), then ECO 2
     - 30
     - 98
     - 383
     - 288
     - 1,504
     - 303
     - 838
     - 
     - 903
   * - grade, then ECO 2 (nice 19)
     - 31
     - 98
     - 414
     - 259
     - 2,304
     - 435
     - 2,315
     - 
     - 891

The rebuilt hand-off databases were signed off again with their released configurations, each followed by the project's checks (``make checks`` with the variant's settings):

.. list-table:: Sign-off of the rebuilt start databases
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS
     - Hold FF
     - Cells
     - Checks
   * - signoff/jubbah_itp.toml (1.0)
     - SIGNOFF PASS, 28 passed
     - +26.6 ps
     - +2.2 ps
     - 37,285
     - pass
   * - signoff/jubbah_itp_eco1.toml (1.3)
     - SIGNOFF PASS, 29 passed
     - +28.2 ps
     - +2.2 ps
     - 37,305
     - pass
   * - signoff/jubbah_itp_1000.toml (grade)
     - SIGNOFF PASS, 28 passed
     - +27.9 ps
     - +2.1 ps
     - 37,615
     - pass
   * - signoff/jubbah_itp_compact.toml (1.4)
     - SIGNOFF PASS, 28 passed
     - +29.4 ps
     - +2.3 ps
     - 38,065
     - pass

Each run's record check compared its figures with the rows of runs/signoff.csv (from runs r06, e02, release 1.2 and k03) and passed. Every recorded figure, wire length and power among them, is equal to its row to the recorded digits. No byte comparison with those runs' databases was possible, because the databases are gone. The sign-off figures above equal the ones in those records.

First attempt
-------------

An earlier form of the script checked that the NOR2's other input was driven, through buffers, by the core reset synchronizer. On the databases the reset reaches the gate through the scan-mode gating (a NAND2 of ``scan_mode`` and ``rst_n``, then an AND2), so the script stopped:

.. code-block:: text

   [ERROR FLW-0625] _57173_/B is not on the core reset

The script at 88b508f looks instead at the input's fan-in cone, which must hold exactly one register, ``u_core_reset.sync_second``. Before the layout runs, the checks alone were run on the floorplan databases of 1.0 and 1.4 and on the clock-tree databases of all three builds, and passed. At 88b508f the stage then made the change, but on 1.3's and the compact layout's databases it stopped in its own report of the slack after the change:

.. code-block:: text

   [INFO FLW-0621] nets to route again: 4
   [ERROR STA-2200] get_property object is null.
   Error: eco2.tcl, 151 STA-2200

After the change the first synchronizer flop's D input is reached only by the crossing from ``pclk``, which func.sdc excludes from hold, so no hold path ends there. The script (05010c0) now reports "no path" in that case, and the stage ran to its end on all three databases.

The run
-------

.. code-block:: text

   1.3 (RESULTS/eco2/eco2.rpt)
   u_apb.u_request_sync.sync_first$_DFF_P_ D slack before: setup 1051.6 ps (slow), hold 291.5 ps (fast)
   _54847_ (NOR2x1_ASAP7_75t_L): B moved from net3060 to _00074_
   u_apb.u_request_sync.sync_second$_DFF_P_ D slack before: setup 403.9 ps (slow), hold 25.4 ps (fast)
   _50906_ (NOR2x1_ASAP7_75t_L): B moved from net3060 to _09280_
   nets to route again: 4
   u_apb.u_request_sync.sync_first$_DFF_P_ D slack after: setup 1052.5 ps (slow), hold no path (fast), start parasitics
   u_apb.u_request_sync.sync_second$_DFF_P_ D slack after: setup 1026.3 ps (slow), hold 23.9 ps (fast), start parasitics

   1.4 (compact)
   _57173_ (NOR2x1_ASAP7_75t_L): B moved from net3196 to _00075_
   _52917_ (NOR2x1_ASAP7_75t_L): B moved from net3196 to _09281_
   u_apb.u_request_sync.sync_second$_DFF_P_ D slack after: setup 1026.8 ps (slow), hold 23.9 ps (fast), start parasitics

   grade
   _54847_ (NOR2x1_ASAP7_75t_L): B moved from reset_net_1_11 to _00074_
   _50906_ (NOR2x1_ASAP7_75t_L): B moved from reset_net_1_11 to _09280_
   u_apb.u_request_sync.sync_second$_DFF_P_ D slack after: setup 850.6 ps (slow), hold 23.9 ps (fast), start parasitics

The slacks "before" include the paths from the core reset, which the change removes. The detailed route of the four nets ended with 0 violations in each layout after 4 min 21 s (1.3), 4 min 13 s (1.4) and 4 min 35 s (grade), and no pin without access point stopped it. Each stage took about 15 minutes in all.

.. image:: img/e03-eco2-routed.png

The routed 1.3 database with ECO 2 (``make VARIANT=eco2 routed-image``) looks as 1.3's does. The change lies at the west edge: ``make VARIANT=eco2 eco2-images`` highlights the two NOR2 gates and the two synchronizer flops, with 6 um around them (1.3 first, then 1.4 and the grade).

.. image:: img/e03-eco2-apb.png

.. image:: img/e03-eco2-compact-apb.png

.. image:: img/e03-eco2-grade-apb.png

Sign-off
--------

``signoff run signoff/<configuration>.toml -j 8 --record`` gave SIGNOFF PASS with 28 checks passed for each of the three configurations, and wrote their rows of runs/signoff.csv. Record was the only check not applicable, because this run wrote the rows. Frozen passed with 0 changes in ports, pins, pin order, outline, placement and clock tree against the start database, and the goals passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 125 s
   PASS  goals        10 of 10 items passed, 0 s
           pass cells_moved: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_added: 0 (at most 0)
           pass nets_rerouted: 3 (at most 25)

.. list-table:: Start database and ECO 2, sign-off
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3 with ECO 2
     - grade
     - grade with ECO 2
     - 1.4
     - 1.4 with ECO 2
   * - Setup, func SS
     - +28.2 ps
     - +28.2 ps
     - +27.9 ps
     - +27.9 ps
     - +29.4 ps
     - +29.3 ps
   * - Hold, func SS
     - +13.0 ps
     - +13.0 ps
     - +19.6 ps
     - +19.6 ps
     - +0.5 ps
     - +0.5 ps
   * - Hold, func FF
     - +2.2 ps
     - +2.2 ps
     - +2.1 ps
     - +2.1 ps
     - +2.3 ps
     - +2.3 ps
   * - Placed cells
     - 37,305
     - 37,305
     - 37,615
     - 37,615
     - 38,065
     - 38,065
   * - Nets rerouted
     - 
     - 3
     - 
     - 3
     - 
     - 3
   * - Wire length
     - 294,561 um
     - 294,559 um
     - 298,090 um
     - 298,090 um
     - 288,537 um
     - 288,535 um
   * - Power (TT, workload)
     - 86.86 mW
     - 86.86 mW
     - 97.48 mW
     - 97.48 mW
     - 86.87 mW
     - 86.87 mW
   * - IR drop VDD, VSS
     - 1.99%, 2.41%
     - 1.99%, 2.41%
     - 2.22%, 2.69%
     - 2.22%, 2.69%
     - 1.95%, 2.32%
     - 1.95%, 2.32%
   * - Mutants, coverage
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%

Each ECO 2 netlist has the same port slacks as its start database to 0.1 ps, in every group of scripts/port_slack.py at SS and FF. Sign-off counted 3 nets rerouted of the four that the script stripped. The synthesized netlists that sign-off's equiv check compares with the layout are build/synth_eco2 (34,380 cells) and build/synth_1000_eco2 (35,938 cells). Their cell counts differ from the released syntheses because synthesis maps the patched RTL afresh. The layouts keep their cells. Bench, gate-level runs, crossings, equiv, lvs, drc, slack in both modes at SS, TT and FF, and the mutant draw ran on the ECO 2 RTL and netlists, with the survivor of 1.0 in ``g_table[7].u_hash``.

The project's checks
--------------------

``make VARIANT=eco2 checks``, ``make LAYOUT=compact VARIANT=eco2 checks`` and ``make GRADE=1000 VARIANT=eco2 checks`` passed. They ran check_targets.tcl, scan_shift.py on all eight chains, check_shift_capture.tcl, the reset X check on the ECO 2 RTL, and check_views.py on the views written from the ECO 2 databases:

.. code-block:: text

   1.3 with ECO 2
   utilization          59.25% of 15686 um2        56% at floorplan, >= 55%   PASS
   SLVT share           0.35% (132 of 37305 cells) <= 28% of cells            PASS
   stage balance        S2 568.2, S3 565.0, S4 492.7 ps, spread 75.4 ps       PASS
   register fanout      max 14 loads, 0 of 5718 over <= 24 loads              PASS
   PASS chain 1: 1230 flops, not inverted, 0 of 65 bits wrong at scan_out, 0 of 1230 flops out of order
   PASS fetch_req_ready: rose after the power-up and after the core reset

   1.4 with ECO 2
   utilization          68.68% of 13652 um2        66% at floorplan, >= 65%   PASS
   SLVT share           0.63% (240 of 38065 cells) <= 28% of cells            PASS
   stage balance        S2 582.2, S3 608.5, S4 579.6 ps, spread 28.9 ps       PASS
   register fanout      max 16 loads, 0 of 5718 over <= 24 loads              PASS

The grade's figures equal those of its rebuilt hand-off database (SLVT 0.64%, stage spread 72.6 ps, register fanout at most 14, chains of 1,226 to 1,227 flops). The stage spread of 1.4 is 28.9 ps here, against 29.4 ps on the rebuilt hand-off database and in run k03. S3's worst slack moved from 609.0 to 608.5 ps, and the worst setup slack from +29.36 to +29.34 ps. The cause was not traced. Both figures stay within their limits.

Release bars and selftests
--------------------------

With the rows of runs/signoff.csv committed (aa6673c), the clone was moved to that commit. ``signoff run signoff/<configuration>.toml -j 8 --release``, each run into a folder of its own, gave SIGNOFF PASS with 29 checks passed, record among them, for all three: jubbah_itp_eco2 in 488 s, jubbah_itp_compact_eco2 in 479 s and jubbah_itp_1000_eco2 in 411 s. Lock was not applicable in these runs, as in every run of this record, because sign-off finds no locked limits beside a clone outside the project's checkout. In the checkout at 9f5162a, ``signoff run --only lock`` passed for each of the three configurations (2 of 2 items), and ``signoff lock`` gave LOCK PASS (0 of 70 locked files missing or changed, 0 pending rows off the locked list). ``make VARIANT=eco2 checks-selftest``, with ``LAYOUT=compact`` and with ``GRADE=1000``, caught 14 of 14 planted faults on each ECO 2 database (539, 526 and 537 s, side by side).

CI
--

``.ci/run`` from a fresh clone of 9f5162a with an empty HOME passed in 524 s, with nothing else running on the machine.

What was not run
----------------

- The ECO 2 databases were not compared byte for byte with another build, and the rebuilt start databases were not compared with those of runs r06, e02, k03 or release 1.3, which no longer exist. Sign-off's record check against runs/signoff.csv stands in for that comparison.
- Version 1.0 was not mended on a database of its own (doc/plan.rst, ECO 2).
