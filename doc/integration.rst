jubbah-itp integration notes
============================

``jubbah_itp`` is the indirect target predictor of one core, hardened as a flat ASAP7 block for 850 MHz at the SS corner (0.63 V, 100 C). The chip holds 96 copies, one for each core. The block contains ten 128 x 64 register-file macros (``fakeregfile_128x64``) and about 36,000 standard cells at synthesis. Its die is 185.76 x 92.88 um (17,253.4 um2) with the long edges north and south, and its core 177.12 x 88.56 um from (4.32, 2.16) to (181.44, 90.72) um. The outline is fixed since the RTL freeze (doc/plan.rst, Floorplan) and is set in flow/config.mk.

Views
-----

The views are built from the checkout by the Makefile, except the LEF and the Liberty models. The paths are relative to the repository, and build/flow/results/asap7/jubbah_itp/ is shortened to RESULTS below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS
     - RESULTS/eco/6_final.gds
     - ``make eco`` (the default goal)
   * - Database
     - RESULTS/eco/6_final.odb
     - ``make eco``
   * - SPEF
     - RESULTS/eco/6_final.spef
     - ``make eco``
   * - Routed netlist, LEF abstract, Liberty at SS and FF, SDC with plain numbers, and copies of the GDS and SPEF
     - build/views/jubbah_itp.v, .lef, jubbah_itp_slow.lib, jubbah_itp_fast.lib, .sdc, .gds, .spef
     - ``make views``
   * - SDC as committed
     - flow/constraints/func.sdc and flow/constraints/shift.sdc (sign-off's two modes); flow/constraints/flow.sdc (the flow's: func.sdc with ``scan_mode`` free)
     - none
   * - Scan chain order
     - RESULTS/base/scan_chains.txt
     - ``make cts``

The ECO stage repairs whatever setup, hold, slew, capacitance or fanout misses remain on the routed database, and passes it on unchanged when there are none. Its variant (RESULTS/eco) always holds the hand-off design, and the sign-off configuration, the project checks and the views read it. The stages before it leave their own databases in RESULTS/base.

The kit's register file is an abstract without layout. The GDS therefore contains an empty cell named ``fakeregfile_128x64`` where each macro stands.

The committed SDC files source the sign-off command's SDC procedures (/opt/signoff/sdc.tcl) to place the port budgets at the mean clock arrival, and can be read only where that command is installed. The SDC that ``make views`` writes holds plain numbers.

flow/scripts/write_views.tcl writes each Liberty model in a session that loads its own corner alone, so that the fast model does not take the slow clock-to-output. The models are written with ideal input drivers, so that no driving cell (about 25 ps) is counted into their arcs; the chip adds its own. No view has been written yet, because no routed database exists (runs/runs.rst).

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
   * - Request and outcome report
     - ``fetch_req_*``, ``fetch_stall``, ``fetch_hist_*``
     - north, west half
     - M5
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north, centre
     - M5
   * - Prediction
     - ``pred_*``
     - north, east half
     - M5
   * - Resolve
     - ``res_*``
     - south
     - M5
   * - Register bus
     - ``apb_*``
     - west
     - M4
   * - Scan
     - ``scan_*``
     - east
     - M4
   * - Supply
     - ``VDD``, ``VSS``
     - vertical straps over the core
     - M9

The spans of each group are given in the plan (Floorplan, Pins). Signals inside the block are routed on M2 to M7, and M8 and M9 carry only the block's grid.

Supply and IR drop
------------------

The block has one supply, ``VDD`` with ``VSS``, and no power domains. Its supply pins are the M9 straps of its grid, 1.6 um wide, 16 of ``VDD`` and 17 of ``VSS`` (run r05) at a pitch of 10.8 um, alternating 3.2 um apart from x = 6.22 um (``VSS``) and x = 9.42 um (``VDD``). They run the height of the core. The chip grid must connect to every strap, because the block's drop is analysed with all of them as ideal feed points.

The specification allows 3% static drop on each rail. The drops of the chip grid and of the block grid add, and the limit is divided between the levels. The block is held to the full 3% from its own M9 pins, and the chip grid may use no more than 3% less the block's measured figure from the bumps to these pins. The block's own figure is 1.99% on VDD and 2.41% on VSS in run r05, computed at the typical corner (0.70 V) with each macro counted at 2.5 mW because the macro models carry no power, so it is an estimate. That leaves the chip grid 1.01% on VDD and 0.59% on VSS.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip provides
   * - ``clk``
     - the core clock, 850 MHz (1,176 ps)
   * - ``apb_pclk``
     - the register bus clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted at any time and released at any time
   * - ``apb_presetn``
     - register bus reset, active low, asserted at any time and released at any time
   * - ``clk`` and ``apb_pclk`` in ``shift``
     - one tester clock at 100 MHz on both ports, in phase

Both resets are synchronized inside the block, and the chip needs no synchronizer of its own. Either reset may be used alone. What each does to the other domain, and how the ports behave around a reset, is defined in the interface specification (doc/interface.rst), and so are the rules that the fetch unit and the back end must keep. Every port budget counts from the mean clock arrival at the block's registers, so the chip's clock tree must be balanced to that point, the block's own insertion delay included. Status, below, gives it for run r05.

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival at the block's registers. The inputs must be driven no weaker than BUFx4_ASAP7_75t_R, and each output drives at most 10 fF. The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``fetch_*``
     - ``clk``
     - 530
     - 590
   * - ``pred_*``
     - ``clk``
     - 
     - 590
   * - ``res_*``
     - ``clk``
     - 640
     - 640
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 588
     - 588
   * - every port in ``shift``
     - ``tester``
     - 4,000
     - 4,000

``fetch_stall`` is the one input that is not registered at the port. It drives the clock gates of the prediction stages and the read enables of the macros, within the same 530 ps budget as the other fetch inputs. ``rst_n`` and ``apb_presetn`` are asynchronous and have no budget.

Scan
----

The block has eight scan chains of equal length, within one flop, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge. ``scan_en`` high selects the scan input of every flop and opens every clock gate. ``scan_mode`` high bypasses the two reset synchronizers and the resets act straight from their pins. The tester must hold both resets static while it shifts. ``scan_en`` and ``scan_mode`` must be 0 in functional mode.

Every chain starts and ends on a ``clk`` flop. A chain that also holds ``pclk`` flops passes between the two clock trees through a lockup latch at each crossing. The tester clock need only drive both clock ports in phase. shift.sdc declares it on each port with the same waveform, as ``tester`` on ``clk`` and ``tester_pclk`` on ``apb_pclk``, so the ``apb_*`` ports count their shift budgets from the ``pclk`` tree and the rest from the ``clk`` tree. It holds both resets released and has no hold check on the functional paths from the ``pclk`` tree into the ``clk`` tree, which end only on inputs that ``scan_en`` blocks (scripts/check_shift_capture.tcl). The chains are stitched by location at placement and again in the order of the clock trees once they are built, which keeps neighbours in a chain on one clock leaf. The final order of every chain is written to RESULTS/base/scan_chains.txt by the clock-tree stage, one line for each flop or lockup latch, and the order of placement to scan_chains_place.txt. The reset synchronizer flops are not scanned.

Status
------

The block is signed off: ``signoff run signoff/jubbah_itp.toml`` gave SIGNOFF PASS on run r05 (runs/r05-signed-off.rst), the ECO variant, in both modes at SS, TT and FF, and the project's own checks pass on it. On it the clk tree has a mean insertion delay of 316.9 ps at SS, 231.9 ps at TT and 184.2 ps at FF, as the sign-off command measures it; the chip's clock tree must allow for it. The ``pclk`` tree's mean is 62.9 ps at SS. ``make views`` writes the hand-off views from the ECO variant. The RTL is frozen and the outline fixed. signoff/pending holds one row of the project's own, on the locked cell ceiling.
