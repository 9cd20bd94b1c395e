Run e01: functional ECO 1 on the 1.0 database
=============================================

Run e01 is the first layout run of functional ECO 1 (``CTRL.ALLOC_OFF``, version 1.3, doc/plan.rst, Version 1.3: allocation off). flow/scripts/eco1.tcl read the 1.0 hand-off database of build/flow (RESULTS/eco/6_final.odb, byte-identical to run r06's) with its extracted parasitics, made the change of eco/rtl.patch on it and routed it incrementally, at eight threads. Sign-off then ran on the result with signoff/jubbah_itp_eco1.toml.

Before the first layout run the script was run once up to the netlist change alone (``ECO1_PATCH_ONLY``, no placement or routing). That netlist passed equiv and structure against the resynthesized patch (build/synth_eco1, 35,398 cells) and frozen against the 1.0 database. Its size, 21 cells and 48 changed nets, set the goals on cells added and nets rerouted.

First attempt
-------------

The first attempt stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 343 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_base.s2_target\[38\]$_DFF_P_/QN'.

The script had estimated placement parasitics for every net after legalizing the new cells, which replaced the extracted parasitics of 1.0 and made 343 untouched endpoints miss hold in its own view. The resizer then tried to buffer a net whose driver is a start cell marked don't-touch. The script now keeps the extracted parasitics, as the 1.0 ECO does, and the second attempt ran to the end.

The run
-------

.. image:: img/e01-eco1-die.png

The 21 cells of the ECO are highlighted. At the west edge (below, 24 x 24 um from (0, 14) um) lie the three ``pclk`` registers and the copied cones of CTRL, the held word and the read data, with the output buffer of ``apb_prdata[4]`` where the tie cell was. The input buffer of ``apb_pwdata[4]`` lies beside its pin, 37 um further north. The ``clk`` register lies next to the core's copy of CTRL (second picture, 26 x 14 um from (44, 20) um), and the five gates on the kind disables and the base collision lie near their loads in the update unit.

.. image:: img/e01-eco1-apb.png

.. image:: img/e01-eco1-core.png

.. code-block:: text

   u1_write setup slack before: 26.6 ps (slow corner, 1.0 parasitics)
   register u_apb.apb_ctrl\[4\]$_DFF_P_ on clknet_2_2__leaf_apb_pclk
   register u_apb.apb_word\[6\]$_DFF_P_ on clknet_2_3__leaf_apb_pclk
   register u_apb.apb_read_data\[4\]$_DFF_P_ on clknet_2_0__leaf_apb_pclk
   register u_apb.core_ctrl\[4\]$_DFF_P_ on clknet_leaf_141_clk_regs
   tie cell jubbah_itp_36 removed
   scan: u_apb.core_ctrl[4]$_DFF_P_ follows u_apb.core_ctrl[3]$_DFF_P_ on chain 0
   ctrl[1]: eco1_cell_31 (AND2x2_ASAP7_75t_L) on _00004_ for 5 update loads
   ctrl[1]: eco1_cell_33 (OR2x2_ASAP7_75t_L) on _24628_ for 1 update loads
   ctrl[2]: eco1_cell_35 (AND2x2_ASAP7_75t_L) on _00017_ for 3 update loads
   ctrl[3]: eco1_cell_37 (AND2x2_ASAP7_75t_L) on net3797 for 4 update loads
   base miss write: eco1_cell_39 on _26835_ for 2 loads
   cells added by the patch: 21
   nets changed by the patch: 48
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cells added after repair: 0
   [INFO DRT-0199]   Number of violations = 0.

The one hold miss of the script's view was ``u_apb.core_ctrl[4]/D`` at -209.5 ps. The held word's exceptions in func.sdc are bound to the pins that exist when the SDC is read, and the session had read it before ``apb_word[6]`` existed, so the new crossing into ``clk`` was timed as a path of one clock. Sign-off reads the SDC on the final netlist and times it under the exception. The resizer left it alone, and the script now reads the SDC again after the netlist change. The eleven copied cells took the sizes of their originals, and no repair cell was needed. The detailed route took 322 s and left no violation. The stage took 18 minutes in all.

.. list-table:: 1.0 (run r06) and run e01, sign-off
   :header-rows: 1

   * - Figure
     - r06
     - e01
   * - Setup, func SS
     - +26.6 ps, ``u_update.u1_write_parity[7]``
     - +28.2 ps, ``u_update.u1_write_parity[7]``
   * - Hold, func FF
     - +2.2 ps
     - +2.2 ps
   * - Setup, func TT
     - +189.2 ps
     - +189.3 ps
   * - Placed cells
     - 37,285
     - 37,305
   * - Cells added, removed, resized, moved
     - 
     - 21, 1, 0, 0
   * - Nets rerouted
     - 
     - 55
   * - Wire length
     - 294,283 um
     - 294,560 um
   * - Power (TT, workload)
     - 86.86 mW
     - 86.86 mW
   * - IR drop, VSS
     - 2.41%
     - 2.41%
   * - DRC stock markers
     - 20,619
     - 20,639
   * - Chains 0 and 1 (flops)
     - 1,226 and 1,227
     - 1,227 and 1,230

The allocation write registers gained 1.6 ps. Sign-off's worst path at SS still ends on ``u_update.u1_write_parity[7]``, so their slack is +28.2 ps. Sign-off counted 55 nets rerouted against the 48 that the script stripped, the rest being neighbours that the detailed router moved.

Sign-off gave SIGNOFF FAIL with 29 checks passed, among them equiv, rtl, frozen (every keep with 0 changes, the five exceptions used), slack in both modes at SS, TT and FF, gatesim, lvs, drc and all twelve goals. The one failure was record, because runs/signoff.csv had no row for the configuration yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  goals        12 of 12 items passed, 0 s
           pass cells_moved: 0 (at most 0)
           pass cells_removed: 1 (at most 1)
           pass cells_added/max: 21 (at most 35)
           pass nets_rerouted: 55 (at most 100)
           pass setup_slack_func_SS_ns: 0.028153 (at least 0)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jubbah_itp_eco1: run once with --record, and commit it

The testbench, coverage and mutants ran on the traces of that time, before the run ``alloc_off`` gained the cases of the second review (doc/design_review.rst, E5 onwards). No mutant of the draw fell on the logic that the patch adds.

The project's checks
--------------------

The views were written from the e01 database into build/views_eco1, and scripts/check_views.py passed every item: each arc of the four models within 0.0 ps of the block's timing, and the written SDC within 0.8 ps of func.sdc. check_targets.tcl passed (utilization 59.25%, SLVT 0.35%, stage spread 75.4 ps, register fanout at most 14), as did check_shift_capture.tcl and the reset X check on the patched RTL.

The scan shift check failed at first, because the script had written scan_chains.txt through a Tcl list, which put braces round every name:

.. code-block:: text

   FAIL scan shift: {u_history.restore_group[10].hist_restore_select[4]$_DFF_P_} of the chain list is not in .../checks_eco1/scan/netlist.v

The script now writes each line from its fields. The file of run e01 was corrected by removing the braces (the written one is kept as scan_chains_e01_written.txt beside it), and the check then passed on all eight chains (chain 1 with 1,230 flops, 0 of 65 bits wrong at ``scan_out``). These checks ran by hand on the e01 database, with the commands of ``make VARIANT=eco1 checks``, which runs them in the release.

Run e02
-------

Run e02 ran the stage again with the two fixes in the script (the SDC read again after the netlist change, and scan_chains.txt written from its fields), on the same 1.0 database. Hold repair now found nothing (``[INFO RSZ-0033] No hold violations found.``). 6_final.odb, eco_groute.odb, the DEF and the Verilog are byte-identical to run e01's, and scan_chains.txt equals e01's corrected file. The written SDC now lists ``u_apb.apb_word[6]`` in the held word's exceptions, and its ``pclk`` port budgets count from ``u_apb.u_reload_sync.sync_second`` in place of ``u_apb.apb_word[1]``, the register that the SDC, read on the new tree, finds nearest the mean arrival. Sign-off reads the committed func.sdc and chooses its own. The stage took 18 minutes. ``signoff run signoff/jubbah_itp_eco1.toml -v --record`` on this database wrote the configuration's row of runs/signoff.csv.
