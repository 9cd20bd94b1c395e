jubbah-itp integration notes
============================

``jubbah_itp`` is the indirect target predictor of one core, hardened as a flat ASAP7 block for 850 MHz at the SS corner (0.63 V, 100 C). The chip places 96 copies, one for each core. Each copy contains ten 128 x 64 two-port register-file macros (``fakeregfile_128x64``) and, in run r06, 34,226 standard cells at synthesis and 37,285 placed after the ECO. The die is 185.76 x 92.88 um with its long edges north and south, and the core is 177.12 x 88.56 um from (4.32, 2.16) to (181.44, 90.72) um. The outline has been fixed since the RTL freeze (doc/plan.rst, RTL freeze).

The hand-off design is the ECO database of run r06, a rebuild from placement of the same frozen netlist. ``signoff run signoff/jubbah_itp.toml`` gave SIGNOFF PASS on it in the ``func`` and ``shift`` modes at SS, TT and FF (runs/r06-closure.rst), and its main figures are recorded in runs/signoff.csv. Every figure below comes from run r06 unless another run is named. The kit's model of the register file has a typical corner only, and every figure that depends on it is marked as an estimate.

Views
-----

``make views`` writes the hand-off views into build/views/ from the ECO database. It depends on ``make eco``, which first builds every stage that is out of date. build/flow/results/asap7/jubbah_itp/ is shortened to RESULTS below.

.. list-table:: Views of run r06
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Routed netlist
     - build/views/jubbah_itp.v
     - ``make views``
   * - LEF abstract
     - build/views/jubbah_itp.lef
     - ``make views``
   * - Liberty at SS (0.63 V, 100 C), early and late
     - build/views/jubbah_itp_ss_early.lib and build/views/jubbah_itp_ss_late.lib
     - ``make views``
   * - Liberty at FF (0.77 V, 0 C), early and late
     - build/views/jubbah_itp_ff_early.lib and build/views/jubbah_itp_ff_late.lib
     - ``make views``
   * - SDC of ``func`` with plain numbers
     - build/views/jubbah_itp.sdc
     - ``make views``
   * - GDS
     - build/views/jubbah_itp.gds, a copy of RESULTS/eco/6_final.gds
     - ``make eco``, copied by ``make views``
   * - SPEF
     - build/views/jubbah_itp.spef, a copy of RESULTS/eco/6_final.spef
     - ``make eco``, copied by ``make views``
   * - Scan chain order
     - RESULTS/base/scan_chains.txt, copied to RESULTS/eco/
     - ``make cts``, copied by ``make eco``
   * - SDC of both modes as sign-off reads them
     - flow/constraints/func.sdc and flow/constraints/shift.sdc
     - committed

The two Liberty models of a corner are written by one OpenROAD process, which loads that corner alone, so that no model takes the clock-to-output of another corner. Their arcs include the block's clock tree, which the models also state as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``apb_pclk``. They carry no power (see Power). How the chip must use them is given in Using the timing models, below.

The written SDC holds the ``func`` mode with every number resolved. Each port budget in it refers to the clock pin of a register near the mean arrival of its tree (``-reference_pin``). No SDC of ``shift`` is written. The committed func.sdc and shift.sdc source the sign-off command's SDC procedures (/opt/signoff/sdc.tcl) and can be read only where that command is installed.

The abstract blocks M1 to M9 over the whole die, so the chip routes nothing across the block. The kit's register file is an abstract without layout, and the GDS holds an empty cell named ``fakeregfile_128x64`` where each macro stands. The chip's final GDS merge must supply that cell.

``make checks`` runs scripts/check_views.py, which reads the LEF, the four Liberty models and the written SDC back against the ECO database and its extracted parasitics. Each late model is held to the block's latest timing at its corner and each early model to the earliest, every arc within 1% or 0.5 ps, whichever is larger. On the views written from run r06's ECO database it passed all 93 of its items. Every arc of the four models lay within 0.0 ps of the block's own timing, and the written SDC gave the same worst slacks as func.sdc to within 0.8 ps.

Sign-off's DRC ran the deck on 38 of the die's 190 windows in run r06. The 20,619 markers that it found lie in 15 rules that stock blocks break too, and were not judged. The kit has no antenna rules, so no antenna check was made.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The models carry the block's own sign-off timing. The 5% OCV on cells and nets and the 10% on the register file are already inside every setup, hold and clock-to-output arc. The arcs are computed with ideal input drivers, so no driving cell is counted in them, and the chip adds its own drivers. The chip must not derate the model's arcs again. Where it derates globally, the derate must be set back to 1.0 on the model cell (for example ``set_timing_derate -cell_delay -early 1.0 -late 1.0`` on the instance, and ``-cell_check`` as well if the chip derates checks). The clock-tree latency arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) are left nominal.

Each corner has an early and a late model. The two hold the same setup and hold arcs on the inputs and differ only in their clock-to-output tables, which give the block's latest arrival in the late model and its earliest in the early model.

.. list-table:: Timing models
   :header-rows: 1

   * - File
     - Corner
     - Clock-to-output
     - Read by the chip for
   * - jubbah_itp_ss_late.lib
     - SS
     - latest arrival
     - setup at SS (``-max``)
   * - jubbah_itp_ss_early.lib
     - SS
     - earliest arrival
     - hold at SS (``-min``)
   * - jubbah_itp_ff_late.lib
     - FF
     - latest arrival
     - setup at FF (``-max``)
   * - jubbah_itp_ff_early.lib
     - FF
     - earliest arrival
     - hold at FF (``-min``)

The chip must read both models of every corner that it times, the late one for maximum delay and the early one for minimum delay. In OpenSTA, for example, the SS corner is read as follows:

.. code-block:: tcl

   read_liberty -max jubbah_itp_ss_late.lib
   read_liberty -min jubbah_itp_ss_early.lib

Read alone, one model serves both checks with the same table. The late model alone makes hold optimistic by the spread between the late and the early arrival, and the early model alone makes setup optimistic by the same amount. In run r06 the spread at SS ranged from 23.4 ps on ``apb_prdata[2]`` to 211.6 ps on ``fetch_hist_ready``, and at FF from 12.3 ps to 115.7 ps on the same outputs. Read as above in OpenSTA with a netlist of one instance and propagated clocks, the SS pair gave ``fetch_hist_ready`` an arrival of 713.4 ps for setup and 501.9 ps for hold, against the block's 713.2 ps and 501.6 ps (run r06, by hand).

Release 1.0 delivered one model per corner, jubbah_itp_slow.lib (the late model at SS) and jubbah_itp_fast.lib (the early model at FF). Those names are no longer written, so that a chip script that still reads them stops at the missing file instead of timing hold at SS through a late model. ``make views`` removes every Liberty file from the views folder before writing, and scripts/check_views.py fails on any Liberty file beside the four.

The clock-to-output tables are exact at the 10 fF load of the budgets and approximate at other loads. The table gives the model's delay minus the block's own. A negative figure in a late model is optimistic for setup, and a positive figure in an early model is optimistic for hold. Outputs should be loaded near 10 fF, or the difference must be budgeted. The figures were measured by hand on run r06's ECO database with its SPEF, in one OpenSTA session for each corner and load, because a load changed within a session was not fully taken into account.

.. list-table:: Clock-to-output of the models against the block (run r06)
   :header-rows: 1

   * - Output load
     - SS late (ps)
     - SS early (ps)
     - FF late (ps)
     - FF early (ps)
   * - 1.44 fF
     - +0.8 to +3.5
     - -1.1 to +1.0
     - +0.8 to +2.5
     - -0.2 to +1.3
   * - 10 fF
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - 46 fF
     - -13.7 to -3.2
     - -3.7 to +3.0
     - -11.7 to -2.6
     - -6.6 to +0.5

Input slew is not modelled. Every arc is taken at 0 ps of slew at its ports, the clocks included. On run r05's views a slew of 20 ps at ``clk`` or ``apb_pclk`` raised the block's clock-to-output by about 6 ps at SS and 4 ps at FF, and a slew of 60 ps by about 16 ps and 9 ps. The chip must budget this for the clock slew that it delivers.

The resets carry no arcs, because both are asynchronous and are released through synchronizers inside the block. Neither do ``scan_en`` and ``scan_mode``, which func.sdc holds at 0. In run r06 the inputs that drive nothing (``apb_paddr[1:0]``, ``apb_pwdata[31:4]``, ``fetch_req_pc[1:0]`` and ``res_pc[1:0]``) have no setup or hold arc, and the outputs that are tied off (``apb_prdata[7:4]`` and ``apb_prdata[31:16]``) have no clock-to-output arc. In all four models ``VDD`` and ``VSS`` are ``pg_pin`` groups, and the area of the cell is that of the die, 17,253.4 um2.

Pins
----

flow/scripts/pin_place.tcl places every port on the edge that faces its neighbour, spread evenly over its span and snapped to the routing tracks. North and south pins are on M5, 0.024 um wide and 0.192 um deep. West and east pins are on M4, 0.192 um deep and 0.024 um wide. Within a group the ports are sorted by name and then by bit, bit 0 first, from west to east on the north and south edges and from south to north on the west and east edges. The spans are the pin centres in the LEF abstract of run r06. The function of each port is given in doc/interface.rst, Ports.

.. list-table:: Pins of run r06
   :header-rows: 1
   :widths: 14 40 8 7 20 11

   * - Interface
     - Ports in order
     - Edge
     - Layer
     - Span (um)
     - Pins
   * - Outcome report and request
     - ``fetch_hist_call``, ``fetch_hist_ckpt``, ``fetch_hist_ready``, ``fetch_hist_return``, ``fetch_hist_tag``, ``fetch_hist_taken``, ``fetch_hist_target``, ``fetch_hist_valid``, ``fetch_req_pc``, ``fetch_req_ready``, ``fetch_req_valid``, ``fetch_stall``
     - north
     - M5
     - x = 4.428 to 91.452
     - 106
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north
     - M5
     - x = 92.364 and 93.372
     - 2
   * - Prediction
     - ``pred_hit``, ``pred_tag``, ``pred_target``, ``pred_valid``
     - north
     - M5
     - x = 94.764 to 180.876
     - 51
   * - Resolve
     - ``res_kill``, ``res_mispredict``, ``res_pc``, ``res_ready``, ``res_tag``, ``res_target``, ``res_train``, ``res_valid``
     - south
     - M5
     - x = 4.860 to 180.876
     - 102
   * - Register bus
     - ``apb_paddr``, ``apb_pclk``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``
     - west
     - M4
     - y = 4.524 to 88.332
     - 79
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - east
     - M4
     - y = 6.348 to 86.508
     - 18
   * - Supply
     - ``VDD``, ``VSS``
     - over the core
     - M9
     - see Supply and IR drop
     - 16 and 17 straps

Port budgets
------------

Every budget is the delay outside the block and counts from the mean clock arrival at the block's registers. The inputs must be driven no weaker than BUFx4_ASAP7_75t_R, and each output drives at most 10 fF. The minimum delay of every port is 0. The table gives the worst slack that sign-off found in ``func`` in run r06 at an endpoint whose worst path starts or ends at a port of the group. Sign-off reports one path for each endpoint, so a port path that is not the worst path of its endpoint is not seen here. Such a path still has at least the block's worst slack (setup +26.6 ps at SS, hold +2.2 ps at FF in run r06).

.. list-table:: Port budgets and worst slack in ``func`` (sign-off, run r06)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``fetch_*`` inputs
     - ``clk``
     - 530 in
     - +29.6
     - +13.0
     - +344.5
     - +6.4
   * - ``fetch_req_ready``, ``fetch_hist_ready``
     - ``clk``
     - 590 out
     - +140.0
     - +148.0
     - +310.2
     - +77.4
   * - ``pred_*``
     - ``clk``
     - 590 out
     - +295.5
     - +107.3
     - +417.2
     - +51.8
   * - ``res_*`` inputs
     - ``clk``
     - 640 in
     - +58.0
     - +40.5
     - +263.1
     - +8.6
   * - ``res_ready``
     - ``clk``
     - 640 out
     - +186.7
     - +152.9
     - +331.0
     - +74.6
   * - ``apb_*`` inputs
     - ``pclk``
     - 4,000 in
     - +5,527.6
     - +32.9
     - +5,733.6
     - +9.4
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4,000 out
     - +5,782.4
     - +97.1
     - +5,870.8
     - +46.6
   * - ``scan_in``
     - ``clk``
     - 588 in
     - +295.9
     - +13.2
     - +398.2
     - +8.0
   * - ``scan_out``
     - ``clk``
     - 588 out
     - +264.1
     - +129.3
     - +389.7
     - +63.5

The narrowest setup margin at a port in run r06 is +29.6 ps at SS, from ``fetch_hist_tag[0]`` to ``u_records.report_ready``. ``fetch_stall`` is the one input that is not registered at the port. It drives the clock gates of the prediction stages and the read enables of the macros within the same 530 ps, and its worst setup slack in run r06 is +53.4 ps at SS, at the S3 clock gate. At the read enables of the macros it is +163.2 ps at SS, an estimate.

``rst_n`` and ``apb_presetn`` are asynchronous and have no budget. Each is bounded to 1,176 ps up to its reset synchronizer. The scan ports carry nothing in ``func``, and half the core cycle on each side keeps their wires timed. In ``shift`` every port has 4,000 ps.

Clocks
------

.. list-table:: Clock arrival at the block's registers (run r06)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 9,770
     - 266.8
     - 313.1
     - 359.1
     - 92.4
   * - ``clk``
     - TT
     - 9,770
     - 195.2
     - 229.3
     - 262.0
     - 66.8
   * - ``clk``
     - FF
     - 9,770
     - 154.9
     - 182.3
     - 213.1
     - 58.2
   * - ``pclk``
     - SS
     - 51
     - 61.9
     - 62.7
     - 70.0
     - 8.1
   * - ``pclk``
     - TT
     - 51
     - 45.1
     - 45.9
     - 49.3
     - 4.2
   * - ``pclk``
     - FF
     - 51
     - 35.8
     - 36.6
     - 37.9
     - 2.1

The SS and FF rows are those of the flow's final report of the ECO database (build/flow/reports/asap7/jubbah_itp/eco/6_final_clock_tree.rpt), and sign-off's timing of the same database gives the same figures. The flow does not time TT, and the TT rows are taken from sign-off's clock arrival at every register at TT. The clock pins of the macros are not counted. They are clocked ahead of their registers, between 265 and 312 ps at SS in run r06.

Every port budget counts from the mean arrival, so the chip's clock tree must treat the ``clk`` pin of each copy as a sink that already carries 313.1 ps at SS, 229.3 ps at TT and 182.3 ps at FF, and ``apb_pclk`` as one that carries 62.7, 45.9 and 36.6 ps (run r06). The registers of the fetch unit and the back end that face the block must be balanced to that mean, not to the block's pin. Sign-off holds the block's registers on port paths within 58.8 ps of the mean, and in run r06 they lie within 33.2 ps at SS, 29.3 ps at TT and 27.6 ps at FF for ``clk`` and within 0.9 ps for ``pclk``.

In ``shift`` one tester clock at 100 MHz (10,000 ps) drives both clock ports. shift.sdc declares it on each port with the same waveform, as ``tester`` on ``clk`` and ``tester_pclk`` on ``apb_pclk``, so the registers of both trees are timed together while the ``apb_*`` ports count their budgets from the ``pclk`` tree and the rest from the ``clk`` tree. The SDC takes the two pins to see the same edge, with only the clock uncertainty between them. The chip must deliver them in phase, and skew that it adds between them was not analysed. Uncertainty and derates are those of ``func``. In run r06 sign-off gave ``shift`` a setup slack of +243.5 ps at SS and a hold slack of +2.2 ps at FF.

Resets and interface rules
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip provides
   * - ``clk``
     - the core clock, 850 MHz (1,176 ps)
   * - ``apb_pclk``
     - the register bus clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted and released at any time
   * - ``apb_presetn``
     - register bus reset, active low, asserted and released at any time

Both resets are asserted asynchronously and released through two-flop synchronizers inside the block, so the chip needs no synchronizer of its own. Either reset may be used alone. What each reset clears, and what it does to the other domain, is defined in doc/plan.rst, Clocks and resets, and the behaviour of the ports around a reset in doc/interface.rst, Requests meeting on one resource. No port accepts a transfer while the logic behind it is in reset.

After a core reset, ``fetch_req_ready`` and ``res_ready`` rise only when the register side has answered the CTRL reload, which needs ``apb_pclk`` running and ``apb_presetn`` released. They rise at most four ``apb_pclk`` cycles and three ``clk`` cycles (under 38 ``clk`` cycles at 850 MHz and 44 at 1.0 GHz) after the later of the walk's end and the release of ``apb_presetn``, plus one cycle of each clock where a synchronizer settles late. The fourth ``apb_pclk`` cycle is taken when a write of CTRL or of a command in the first cycle after the APB reset goes ahead of the unasked word. A write of CTRL or of a command completes only while ``clk`` runs. Neither clock may stop otherwise. At power-up, ``apb_presetn`` must be asserted over at least two edges of a running ``apb_pclk`` before ``rst_n`` is released, or the core can take a word that the register side never wrote as its reload.

The fetch unit and the back end must keep the rules of doc/interface.rst. Transfers defines acceptance and the ready outputs. Resolves defines when a resolve or kill may be sent, in which order reports and resolves must come, and what may follow a mispredict or kill, and it gives the resolve delay at which the block sustains one update per cycle. Requests meeting on one resource gives the outcome of each collision. These rules are exact to the cycle at the block's ports. The register bus follows doc/interface.rst, Registers.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge. The tester drives both clock ports from the tester clock, holds ``scan_en`` and ``scan_mode`` at 1 and holds ``rst_n`` and ``apb_presetn`` at 1 (released) while it shifts. ``scan_en`` high selects the scan input of every flop and opens every clock gate. ``scan_mode`` high bypasses the two reset synchronizers, so that the resets act straight from their pins. In ``func`` both must be 0. Sign-off times ``func`` and ``shift`` only, and no capture cycle is timed.

Every chain starts and ends on a ``clk`` flop. In run r06 chain 0 holds 1,226 flops and chains 1 to 7 hold 1,227 each, 9,815 in all. Among its flops, chain 1 holds the 48 ``pclk`` flops as one run between two lockup latches (``scan_lockup_1_609`` and ``scan_lockup_1_658``), each clocked by the flop before it. Each scan flop takes its scan input from the QN output of the one before it, so the data is inverted at every flop. The two reset synchronizer flops of each domain are not scanned. The chains were stitched again in the order of the clock trees, which keeps neighbours in a chain on one clock leaf.

The order is written to scan_chains.txt (see Views), one line for each flop or lockup latch in shift order from ``scan_in``, with the chain, the position, ``flop`` or ``lockup``, the instance and its clock port. scripts/scan_shift.py shifted all eight chains of the run r06 ECO netlist without a wrong bit.

Supply and IR drop
------------------

The block has one supply, ``VDD`` with ``VSS``, and no power domains. Its supply pins are the M9 straps of its grid (flow/scripts/pdn.tcl), each 1.6 um wide and running the height of the core, from y = 2.151 to 90.729 um. Each net has one strap in every 10.8 um. In run r06 the 17 ``VSS`` straps span x = 6.22 to 7.82 um up to 179.02 to 180.62 um, and the 16 ``VDD`` straps x = 9.42 to 11.02 um up to 171.42 to 173.02 um. Below them the M8 straps run across the core, also 1.6 um wide with 1.6 um spacing and one pair in every 10.8 um, and are not pins. No signal is routed on M8 or M9.

The specification allows a static drop of 3% on each rail. Sign-off computes it at TT (0.70 V, where 3% is 21 mV) with the power of the workload below. In run r06 the block drops 1.99% (13.9 mV) on ``VDD`` and 2.41% (16.9 mV) on ``VSS``, both at the macro of ``g_table[5]`` near (63.4, 47.2) um. These figures are estimates, because they count each macro at 7.2 mW (see Power). They assume ideal feed points, with ``VDD`` fed over its 16 pin shapes on M9 and ``VSS`` over its 17, each along its whole length. The chip grid must therefore connect to every strap.

The drop of the chip grid adds to that of the block. If the chip holds the sum to the same 3%, its own grid may drop at most 1.01% (7.1 mV) on ``VDD`` and 0.59% (4.1 mV) on ``VSS`` up to these pins, by the figures of run r06. Dynamic drop was not analysed.

Power
-----

Sign-off computes power at TT with extracted parasitics, on the activity of the testbench's ``workload`` run (one prediction and one update per cycle, ``clk`` at 850 MHz and ``apb_pclk`` at 100 MHz). The activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power at TT on the workload (sign-off, run r06)
   :header-rows: 1

   * - Part
     - One copy (mW)
     - 96 copies (mW)
   * - Register-file macros, estimate
     - 72.08
     - 6,920.0
   * - of which the kit's Liberty model
     - 47.08
     - 4,520.0
   * - of which 2.5 mW for each macro
     - 25.00
     - 2,400.0
   * - Clock tree
     - 5.29
     - 508.3
   * - Registers
     - 6.41
     - 615.6
   * - Logic
     - 3.07
     - 294.4
   * - Total, estimate
     - 86.86
     - 8,338.3

The specification takes 2.5 mW for each macro as an estimate (``power.macro_mw.fakeregfile_128x64 = 2.5`` in the locked limits), 25 mW for the ten. The kit's Liberty model of ``fakeregfile_128x64`` does carry power, however. It gives an internal power of 1.345 on every rising and every falling edge of ``rclk`` and of ``wclk``, 0.013 on each transition of the data, mask, address and enable pins, and a leakage of 128.9 uW. Almost all of it is clock power. Four edges of 1.345 pJ in every 1,176 ps cycle make 4.57 mW for each macro, whatever the macro reads or writes.

Sign-off's power analysis reads that model and then adds the 2.5 mW of the limits to each macro. In its table of instance power for run r06 (power/instances.tsv in the sign-off output folder) each macro takes 4.70 to 4.71 mW, of which 4.57 mW is internal, 0.13 mW leakage and less than 0.01 mW switching. The ten come to 47.08 mW, and the 25 mW of the limits bring them to 72.08 mW. The same 25 mW lifts the 61.86 mW of that table to the total of 86.86 mW, and the IR drop analysis counts each macro at the same 7.20 to 7.21 mW. The macro figure therefore rests on the kit's typical-only model and on the assumed 2.5 mW. It is an estimate, and so is the total.

The standard cells alone take 14.77 mW for each copy and 1,418.3 mW for 96 copies in run r06. Power at SS and FF, in ``shift`` and at peak activity was not measured.

Area
----

One copy takes the die of 185.76 x 92.88 um, 17,253.4 um2 in run r06, inside the goal of 17,253.0 to 17,253.5 um2 that the locked limits set at the RTL freeze. 96 copies take 1,656,326 um2 (1.656 mm2), with no spacing between copies counted. The core is 15,685.7 um2, the standard cells take 6,386.4 um2 and the ten macros 2,809.0 um2.

Stage balance and fanout
------------------------

The specification holds the worst setup slacks of the stages after the macro read within 100 ps of each other, and every register in the prediction path and the history unit to at most 24 loads, both after routing. scripts/check_targets.tcl measured them on the ECO database of run r06 with its extracted parasitics.

.. list-table:: Stage balance and register fanout (scripts/check_targets.tcl, run r06)
   :header-rows: 1

   * - Figure
     - Run r06
     - Limit
   * - S2 worst setup slack
     - 568.2 ps, estimate
     -
   * - S3 worst setup slack
     - 565.1 ps
     -
   * - S4 worst setup slack
     - 492.7 ps
     -
   * - Spread of S2 to S4
     - 75.4 ps, estimate
     - at most 100 ps
   * - Largest register fanout
     - 14 loads (``u_history.restore_group[1].hist_restore_idle``)
     - at most 24 loads
   * - Registers over 24 loads
     - 0 of 5,718
     - none

S2 starts at the macro read, so its slack rests on the register file's typical-only timing model and is an estimate, and so is the spread.

Speed grade 1.0 GHz
-------------------

The 1.0 GHz grade of ``jubbah_itp`` is the same RTL built for ``clk`` at 1.000 ns. It has the outline, pins, layers and supply straps of version 1.0, so that it drops into the same slot and its LEF abstract has the same size and pins. Its views are written by ``make GRADE=1000 views`` into build/views_1000 under the same names (GDS, LEF, the four Liberty models, netlist, SPEF and the SDC view) and checked by scripts/check_views.py with the grade's func.sdc. The models are used as described in Using the timing models, above. The figures below come from the release run of version 1.2 (runs/release-1.2.rst), which rebuilt the design of release 1.1 (runs/release-1.1.rst) with the same sign-off figures, unless a run is named.

The grade is signed off: ``signoff run signoff/jubbah_itp_1000.toml`` gives SIGNOFF PASS on its ECO database in both modes at SS, TT and FF, with its testbench, gate-level runs, coverage, mutants, power and IR drop measured at 1.000 ns on the traces of that period (README, Status).

.. list-table:: Port budgets of the grade and their slack (sign-off, releases 1.1 and 1.2)
   :header-rows: 1

   * - Ports
     - Outside delay (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``fetch_*`` inputs
     - 451
     - +30.2
     - +3.7
   * - ``fetch_stall``
     - 451
     - +43.0
     - +107.5
   * - ``res_*`` inputs
     - 545
     - +27.9
     - +3.6
   * - ``pred_*``
     - 502
     - +265.5
     - +41.6
   * - ``fetch_req_ready``, ``fetch_hist_ready``
     - 502
     - +109.6
     - +66.8
   * - ``res_ready``
     - 545
     - +154.4
     - +91.0
   * - ``apb_*`` inputs
     - 4,000
     - +5,529.0
     - +10.5
   * - ``apb_*`` outputs
     - 4,000
     - +5,778.4
     - +46.4

.. list-table:: Clock arrival at the grade's registers (release 1.1)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - SS
     - 290.9
     - 92.0
     - 44.7
   * - ``clk``
     - TT
     - 212.9
     - not measured
     - not measured
   * - ``clk``
     - FF
     - 169.6
     - 66.3
     - 30.0
   * - ``pclk``
     - SS
     - 61.7
     - 8.2
     - 0.8
   * - ``pclk``
     - FF
     - 36.1
     - 1.8
     - 0.4

The slack figures come from scripts/port_slack.py on the release run's sign-off output: the worst slack at an endpoint whose worst path starts or ends at a port of the group. The SS and FF clock rows are the flow's final report of the ECO database, which sign-off's timing matches, and the TT mean is sign-off's. Sign-off allows the port registers 50 ps from the mean. The chip must treat the ``clk`` pin of each copy of the grade as a sink that already carries the mean arrival above, as for 1.0. ``apb_pclk`` and the ``shift`` mode are as in 1.0.

Sign-off measures power and IR drop of the grade as for 1.0, at TT on the activity of the ``workload`` run at 1.000 ns (its own trace, tests/cases/1000ps/workload.hex). The figures below come from ``signoff run signoff/jubbah_itp_1000.toml`` on release 1.1's grade ECO database with that trace (runs/t01-testbench-both-periods.rst). As for 1.0, the macros are counted at the power of the kit's typical-only model plus the 2.5 mW of the limits, so the macro figure and the total are estimates.

.. list-table:: Power of the grade at TT on the workload (sign-off)
   :header-rows: 1

   * - Part
     - One copy (mW)
     - 96 copies (mW)
     - Estimate of release 1.1, one copy (mW)
   * - Register-file macros, estimate
     - 80.14
     - 7,693.8
     - 80.16
   * - of which the kit's Liberty model
     - 55.14
     - 5,293.8
     - 55.16
   * - of which 2.5 mW for each macro
     - 25.00
     - 2,400.0
     - 25.00
   * - Clock tree
     - 6.14
     - 589.9
     - 
   * - Registers
     - 7.53
     - 722.7
     - 
   * - Logic
     - 3.66
     - 351.8
     - 
   * - Standard cells together
     - 17.34
     - 1,664.4
     - 17.38
   * - Total, estimate
     - 97.48
     - 9,358.2
     - 97.54

Release 1.1 had estimated the grade's power from run r06's sign-off power at 850 MHz, with the dynamic power of the standard cells and the macros' Liberty power scaled by 1,176/1,000 and the leakage kept. The measurement is 0.06 mW lower. The workload run makes the same transfers in the same cycles at both periods, so its activity per cycle is that of 1.0, and the scaling held: the macros' model is almost all clock power (four edges of 1.345 pJ per cycle), and the standard cells differ by 0.04 mW, the difference between the grade's placed and repaired netlist (1% more cells, a few SLVT clock buffers) and r06's, which the estimate left out. Leakage is 1.35 mW in both.

.. list-table:: Static IR drop of the grade at TT (sign-off)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
     - Estimate of release 1.1
     - Left to the chip grid within 3%
   * - ``VDD``
     - 2.22% (15.5 mV)
     - macro of ``g_table[5]``, (63.4, 47.2) um
     - 2.2% (15.7 mV)
     - 0.78% (5.5 mV)
   * - ``VSS``
     - 2.69% (18.8 mV)
     - macro of ``g_table[5]``, (63.4, 46.8) um
     - 2.7% (19.0 mV)
     - 0.31% (2.2 mV)

The grade uses 1.0's grid, and both rails stay under the 3% limit. The release 1.1 estimate scaled r06's drop with the total current and is within 0.2 mV of the measurement on each rail. The drop assumes ideal feed points over every M9 strap, as for 1.0, and rests on the macros' estimated power. Dynamic drop was not analysed. Area is that of 1.0: 17,253.4 um2 for one copy and 1.656 mm2 for 96.

Version 1.3 (ALLOC_OFF)
-----------------------

Version 1.3 is the 850 MHz block of version 1.0 with one register field added by a functional ECO: ``CTRL.ALLOC_OFF`` (bit 4, read/write, reset 0), which stops every new table entry while prediction and the training of existing entries go on (doc/interface.rst, Registers). Software that never writes bit 4 sees the behaviour of 1.0, and CTRL still resets to 0x1. The ECO only added cells to the 1.0 database, so the ports, pin shapes, pin order, outline, supply grid and the place of every cell of 1.0 are unchanged, and the LEF abstract is byte-identical to that of 1.0. The figures below come from run e01 (runs/e01-eco1-first-layout.rst) unless a run is named.

The views of 1.3 are written by ``make VARIANT=eco1 views`` into build/views_eco1, under the names of the 1.0 views, from the ECO database RESULTS/eco1/6_final.odb, and checked by scripts/check_views.py. Each release builds all three designs from one commit, and the chip takes the views of the design it places.

.. list-table:: Views and the designs they belong to
   :header-rows: 1

   * - Folder
     - Design
     - Releases
   * - build/views
     - 850 MHz, version 1.0 (CTRL bits 3:0)
     - 1.0 to 1.3
   * - build/views_1000
     - 1.0 GHz grade of the 1.0 RTL (CTRL bits 3:0)
     - 1.1 to 1.3
   * - build/views_eco1
     - 850 MHz, version 1.3 (CTRL bits 4:0)
     - 1.3

Against the 1.0 models the timing models of 1.3 differ in these arcs:

- ``apb_pwdata[4]`` has setup and hold arcs to ``apb_pclk``, and ``apb_prdata[4]`` has a clock-to-output arc (162.8 ps at SS, against 161.4 ps for ``apb_prdata[3]``). In 1.0 the first was unread and the second tied low, with no arcs.
- The setup arcs of ``apb_paddr`` grew by up to 14.2 ps at SS and 7.6 ps at FF, because the address decode now also drives the cells of bit 4. They stay far inside the 4 ns budget.
- Every other arc lies within 1.4 ps of 1.0 at SS and 0.2 ps at FF.

The mean clock arrivals of 1.3 equal those of 1.0 to 0.5 ps at every corner, but another register is now nearest them, so sign-off counts the port budgets from ``u_history.hist_checkpoint[374]`` on ``clk`` and ``u_apb.apb_read_data[11]`` on ``pclk``. Port hold at FF is 1.5 to 2.0 ps lower than in 1.0 as a result (worst +4.9 ps on the fetch inputs), and every port slack stays positive.

The new registers sit in the chains of their neighbours. Chain 0 holds 1,227 flops and chain 1 holds 1,230, with 51 ``pclk`` flops between its two lockup latches. The other chains and the scan ports are as in 1.0. scan_chains.txt beside the ECO database gives the order, and scripts/scan_shift.py shifted all eight chains of the ECO netlist without a wrong bit.

Power, IR drop and area are those of 1.0 within the figures' rounding: 86.86 mW for one copy on the ``workload`` run at TT, and a static drop of 2.41% on ``VSS`` (an estimate, as for 1.0, because the macros are counted at the kit's typical-only model plus 2.5 mW). The block adds 21 cells to 1.0's 37,285 placed cells and removes one tie cell.

Version 1.4 (compact)
---------------------

Version 1.4 has the function, ports and registers of version 1.3 (``CTRL.ALLOC_OFF`` included) and is laid out afresh in a smaller outline. The die is 173.88 x 86.94 um (15,117.1 um2, 87.6% of 1.0's) with its long edges north and south, and the core is 165.24 x 82.62 um from (4.32, 2.16) to (169.56, 84.78) um. The block holds the same ten macros, 35,398 standard cells at synthesis and 38,065 placed after the ECO. The chip must plan a slot of its own for it, because nothing of 1.0's abstract carries over: the outline, every pin position, the supply straps and every timing arc differ. The figures below come from run k03 (runs/k03-compact-routed.rst), which gave SIGNOFF PASS in every check but the record of its figures, which the same run then wrote.

``make LAYOUT=compact views`` writes the views into build/views_compact, under the names of the 1.0 views, from the ECO database build/flow_compact/results/asap7/jubbah_itp/eco/6_final.odb, and scripts/check_views.py checks them as for 1.0 (all items passed on k03's views). In the four Liberty models the area of the cell is 15,117.1 um2.

.. list-table:: Views and the designs they belong to
   :header-rows: 1

   * - Folder
     - Design
     - Outline
   * - build/views
     - 850 MHz, version 1.0 (CTRL bits 3:0)
     - 185.76 x 92.88 um
   * - build/views_1000
     - 1.0 GHz grade of the 1.0 RTL (CTRL bits 3:0)
     - 185.76 x 92.88 um
   * - build/views_eco1
     - 850 MHz, version 1.3 (CTRL bits 4:0)
     - 185.76 x 92.88 um
   * - build/views_compact
     - 850 MHz, version 1.4 (CTRL bits 4:0)
     - 173.88 x 86.94 um

The pins keep 1.0's edges, layers, widths and order, spread by the same script over the shorter edges. The spans are the pin centres in k03's LEF abstract.

.. list-table:: Pins of version 1.4 (run k03)
   :header-rows: 1

   * - Interface
     - Edge and span
     - Layer
     - Count
   * - ``fetch_hist_*``, ``fetch_req_*``, ``fetch_stall``
     - north, x = 4.38 to 85.55 um
     - M5
     - 106
   * - ``clk``, ``rst_n``
     - north, x = 86.46 and 87.42 um
     - M5
     - 2
   * - ``pred_*``
     - north, x = 88.76 to 169.07 um
     - M5
     - 51
   * - ``res_*``
     - south, x = 4.81 to 169.07 um
     - M5
     - 102
   * - ``apb_*``
     - west, y = 4.48 to 82.43 um
     - M4
     - 79
   * - ``scan_*``
     - east, y = 6.20 to 80.75 um
     - M4
     - 18

The supply pins are again the M9 straps of the grid, 1.6 um wide, running from y = 2.151 to 84.789 um. The 15 ``VDD`` straps span x = 9.42 to 11.02 um up to 160.62 to 162.22 um, and the 16 ``VSS`` straps x = 6.22 to 7.82 um up to 168.22 to 169.82 um, one of each in every 10.8 um.

The port budgets are those of 1.0, from the same SDC files. Sign-off's worst slacks at each port group (scripts/port_slack.py on k03's sign-off output):

.. list-table:: Port slacks of version 1.4 (ps, run k03)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - fetch inputs
     - +79.6
     - +9.2
     - +373.3
     - +4.5
   * - ``fetch_stall``
     - +91.4
     - +84.8
     - +340.2
     - +21.4
   * - resolve inputs
     - +41.3
     - +16.5
     - +260.3
     - +7.0
   * - ``pred_*``
     - +323.0
     - +81.5
     - +442.8
     - +34.7
   * - ``fetch_req_ready``, ``fetch_hist_ready``
     - +192.9
     - +115.0
     - +366.4
     - +50.5
   * - ``res_ready``
     - +148.7
     - +165.2
     - +320.4
     - +81.9
   * - APB inputs
     - +5,432.5
     - +20.1
     - +5,688.5
     - +3.8
   * - APB outputs
     - +5,779.5
     - +95.9
     - +5,867.4
     - +46.5

The ``clk`` tree reaches its 9,771 registers 283 to 358 ps after the port at SS and 162 to 211 ps at FF, and the ``pclk`` tree its 54 registers after 131 to 147 ps and 76 to 79 ps (scripts/check_targets.tcl with extracted parasitics). The chains hold 1,227 to 1,228 flops each in the order of scan_chains.txt beside the ECO database, and scripts/scan_shift.py shifted all eight without a wrong bit.

One copy draws 86.87 mW on the ``workload`` run at TT, 72.08 mW of it in the macros, and the static drop is 1.95% on ``VDD`` and 2.32% on ``VSS``, both worst at the base table's macro. Both are estimates, as for 1.0, because the macros are counted at the kit's typical-only model plus 2.5 mW each. The worst setup slack is +29.4 ps at SS. The worst hold slack is +0.5 ps at SS, from ``scan_in[3]`` into the first flop of chain 3, and +2.3 ps at FF.

ECO 2 (register writes in a held core reset)
--------------------------------------------

ECO 2 is made on the databases of 1.3, the 1.0 GHz grade and 1.4, and these three are the designs to place. Their register side behaves as doc/plan.rst, Register crossing, describes while the core is held in reset: a write of CTRL, FLUSH or ERRINJ completes within five wait states (with ``clk`` more than four times as fast as ``apb_pclk``) however long ``rst_n`` is held, its command is dropped, and the core takes the last CTRL written with its reload. The ECO moves one input of each of two gates and adds, removes and moves no cell. Ports, pin shapes, pin order, outline, supply grid and clock trees are those of the start databases. The figures below come from run e03 (runs/e03-eco2.rst).

.. list-table:: Views of ECO 2
   :header-rows: 1

   * - Folder
     - Design
     - Make
   * - build/views_eco2
     - 850 MHz, version 1.3 with ECO 2
     - ``make VARIANT=eco2 views``
   * - build/views_1000_eco2
     - 1.0 GHz grade with ECO 2
     - ``make GRADE=1000 VARIANT=eco2 views``
   * - build/views_compact_eco2
     - 850 MHz, version 1.4 with ECO 2
     - ``make LAYOUT=compact VARIANT=eco2 views``

Against the views of its start database, each has a byte-identical LEF abstract and SDC view. Its netlist differs in the two gate inputs alone. Every number in the four Liberty models lies within 0.052 ps (or fF) of the start database's, so a chip timed with those models needs no new budget. The port slacks of sign-off equal the start databases' to 0.1 ps, as do power (86.86, 97.48 and 86.87 mW) and the static drop. The GDS and SPEF differ in the wires of the changed and rerouted nets.
