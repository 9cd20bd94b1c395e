jubbah-itp integration notes
============================

``jubbah_itp`` is the indirect target predictor of one core, hardened as a flat ASAP7 block for 850 MHz at the SS corner (0.63 V, 100 C). The chip holds 96 copies, one for each core. The block contains ten 128 x 64 register-file macros (``fakeregfile_128x64``) and about 36,000 standard cells at synthesis. Its die is 185.76 x 92.88 um in the current run (p04) with the long edges north and south, as derived in the implementation plan (doc/plan.rst, Floorplan). The outline is fixed at RTL freeze, which has not happened yet, and until then it can change with each synthesis.

Views
-----

The views are built from the checkout by the Makefile, except the LEF and the Liberty models. The paths are relative to the repository, and build/flow/results/asap7/jubbah_itp/ is shortened to RESULTS below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS
     - RESULTS/base/6_final.gds
     - ``make gds``
   * - Routed netlist
     - RESULTS/base/6_final.v
     - ``make gds``
   * - SPEF
     - RESULTS/base/6_final.spef
     - ``make gds``
   * - SDC, ``func``
     - RESULTS/base/6_final.sdc
     - ``make gds``
   * - SDC as committed
     - flow/constraints/func.sdc, flow/constraints/shift.sdc
     - none
   * - Database and DEF
     - RESULTS/base/6_final.odb, RESULTS/base/6_final.def
     - ``make gds``
   * - The same views after the ECO stage
     - RESULTS/eco/6_final.*
     - ``make eco`` (the default goal)
   * - LEF
     - not written yet
     - none
   * - Liberty at SS and FF
     - not written yet
     - none

The ECO stage repairs whatever setup, hold, slew, capacitance or fanout misses remain on the final database, and passes it on unchanged when there are none. The sign-off configuration reads the base database and GDS.

The kit's register file is an abstract without layout. The GDS therefore contains an empty cell named ``fakeregfile_128x64`` where each macro stands.

The written SDC holds plain numbers. The committed files source the sign-off command's SDC procedures (/opt/signoff/sdc.tcl) to place the port budgets at the mean clock arrival, and can be read only where that command is installed.

No make target writes the LEF or the Liberty models yet. When they are added, each Liberty model must be written in a session that loads its own corner alone, from an SDC without the clock port's driving cell. Otherwise every model takes the slow clock-to-output, or counts the driving cell (about 25 ps) into every arc.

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

The block has one supply, ``VDD`` with ``VSS``, and no power domains. Its supply pins are the M9 straps of its grid, 1.6 um wide, 17 of each net at a pitch of 10.8 um, alternating 3.2 um apart from x = 6.22 um (``VSS``) and x = 9.42 um (``VDD``). They run the height of the core. The chip grid must connect to every strap, because the block's drop is analysed with all of them as ideal feed points.

The specification allows 3% static drop on each rail. The drops of the chip grid and of the block grid add, and the limit is divided between the levels. The block is held to the full 3% from its own M9 pins, and the chip grid may use no more than 3% less the block's measured figure from the bumps to these pins. The block's figure has not been measured yet, because no routed database exists. It is computed at the typical corner (0.70 V), with each macro counted at 2.5 mW because the macro models carry no power. The figure will therefore be an estimate.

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

Both resets are synchronized inside the block, and the chip needs no synchronizer of its own. Either reset may be used alone. What each does to the other domain, and how the ports behave around a reset, is defined in the interface specification (doc/interface.rst), and so are the rules that the fetch unit and the back end must keep. Every port budget counts from the mean clock arrival at the block's registers, so the chip's clock tree must be balanced to that point, the block's own insertion delay included. That delay has not been measured yet.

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

Every chain starts and ends on a ``clk`` flop. A chain that also holds ``pclk`` flops passes between the two clock trees through a lockup latch at each crossing. The tester clock need only drive both clock ports in phase. The order of every chain is written to RESULTS/base/scan_chains.txt by the placement, one line for each flop or lockup latch. The reset synchronizer flops are not scanned.

Status
------

The block is not signed off. The floorplan at eight tagged tables (run p03 in runs/) passes the project's floorplan checks. No routed database exists at eight tagged tables yet, and no figure of timing, drop, clock tree or chain length after routing can be given. Every open item of the sign-off stands in signoff/pending with its cause.
