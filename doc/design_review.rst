Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan and the requirements gave six more cases (C1 to C6). The project's changes to the plan (the register stores for the path and call histories, ``res_train``, the ready rules around a restore, the cancel rule, the collision and parity rules) were then reviewed again in the same way, against the requirements and this specification only (N1 onwards). Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Run names are those of the testbench (doc/verification.rst).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Wrong-path reports overwrite history slots that a live checkpoint still needs, so a fold stays wrong for good after the restore.
     - Serious
     - The path and call histories are 16-entry registers copied whole into each checkpoint. The direction buffer keeps 384 slots of slack (640-bit longest history), and ``fetch_hist_ready`` falls once a live checkpoint has counted 256 reports.
     - ``wrongpath``: passes
   * - R2
     - A checkpoint taken when a request left S1 erased older branches' outcomes, and reports around a restore had no defined fate.
     - Serious
     - Checkpoints are written by the block's own report (``fetch_hist_ckpt``, ``fetch_hist_tag``). The restore in U2 undoes that report and all later ones, and ``fetch_hist_ready`` is low in U1 and U2.
     - ``mispredict``: passes
   * - R3
     - A record that the back end never resolves blocks a tag for good, and a flush let stale resolves write the tables.
     - Serious
     - ``res_kill`` frees a record and all younger ones. Records and requests in flight at a flush are marked and write nothing.
     - ``mispredict``, ``flush``: pass
   * - R4
     - Eight tags and a six-cycle loop cap the rate below one prediction per cycle.
     - Serious
     - Latency fixed at five cycles, and the tag is free at the edge that accepts its resolve. The rate holds for a resolve delay of up to 2 cycles.
     - ``workload``: 100% predictions and updates. ``slow_backend``: 8/9 at d = 3, as predicted
   * - R5
     - A stalled pipeline missed a reset or a squash, so squashed requests came out.
     - Serious
     - Stage clock gates are enabled by not-stall, or reset, or squash.
     - ``stall``: passes. Four-state reset run (scripts/reset_xcheck.sh, ``fetch_stall`` at X): passes
   * - R6
     - A flush crossing as a toggle restarted a walk after a reset of either domain alone.
     - Serious
     - CTRL and the commands cross as one held word with a four-phase handshake. The core reloads the word after its own reset and ignores commands while the reload is pending.
     - ``resets``: passes
   * - R7
     - A transfer was accepted at the edge where a synchronous reset takes hold.
     - Serious
     - Every ready output is gated by its domain's synchronized reset, which asserts asynchronously.
     - ``resets``: passes
   * - R8
     - S2, S3 and S4 as first drawn had slacks about 300 ps apart.
     - Serious
     - S2 ends with partial compares and parity terms, S3 forms the hit and the longest match, S4 the three-way choice.
     - Run r06 after the ECO (extracted): S2 568.2, S3 565.1, S4 492.7 ps, spread 75.4 ps: passes (scripts/check_targets.tcl). Run r04 gave a spread of 47.8 ps
   * - R9
     - A grid without M7 straps dropped about 9% against 3%.
     - Serious
     - Sparse M7 straps join M6 to M8, with widened cut pitches.
     - Sign-off ir check on run r06: 1.99% on VDD and 2.41% on VSS against 3%: passes, with an M7 strap pair added at each east and west core edge. Run r04 failed with 4.72% and 5.39% at the macro flush with the east edge, 11 to 20 um beyond the last M7 pair
   * - R10
     - The cell limit of 96,000 lets the size check allow 144,000 synthesized cells.
     - Serious as reported
     - Not changed: the limit is a ceiling. The table count steers the size, and each run reports placed cells against 48,000.
     - Runs s01 and p03: 36,309 synthesized and 35,819 placed cells at eight tables. At freeze the limit is 48,000, so the size check allows 72,000 synthesized cells against the frozen netlist's 34,226 (run r06)
   * - R11
     - At eight tagged tables the macro row is wider than the core.
     - Minor
     - The floorplan script computes the gaps and fails when the row does not fit.
     - Floorplan check of run p03: ten macros fit with 6.56 um gaps
   * - R12
     - After the walk every row has tag 0, so a tag hash of 0 hit with target 0.
     - Minor
     - Tag 0 marks an empty row, and a computed 0 becomes 1.
     - ``parity``: passes
   * - R13
     - A hot branch collided every update write with its own read.
     - Minor
     - A row is written only when it changes.
     - ``hotloop``: passes
   * - R14
     - CTRL bits crossing one by one took effect a cycle apart.
     - Minor
     - Covered by the fix of R6.
     - ``resets``, ``flush``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A request or report accepted in U1 of a mispredict is squashed or overwritten in U2 and lost.
     - Serious
     - Both fetch ready registers are loaded from the resolve pins, so they are low in U1 and U2 of every mispredict and kill.
     - ``mispredict``
   * - C2
     - The linked call-stack store reused a slot that was still on the stack after 32 call and return pairs under one outer call.
     - Serious
     - The call stack is a 16-entry register copied into each checkpoint, so no slot is shared.
     - ``wrongpath``
   * - C3
     - A younger mispredict accepted one cycle after an older one restored wrong-path history and squashed correct-path requests.
     - Serious
     - A resolve accepted in U1 or U2 of an older mispredict or kill is cancelled.
     - ``mispredict``
   * - C4
     - A mispredicted conditional branch had no checkpoint, so its history could not be restored.
     - Serious
     - Every block that can mispredict holds a tag. ``res_train`` frees a record without training the tables.
     - ``mispredict``
   * - C5
     - Chooser collisions of a busy branch kept its preference counters at their reset value.
     - Serious
     - A resolve neither trains a chooser entry nor allocates in a table whose read collided.
     - ``hotloop``
   * - C6
     - A late counter update wrote a parity bit computed from an older row into a replaced entry.
     - Minor
     - Parity covers only tag and target, and is written only with them.
     - ``parity``

Review of the project's changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A kill that raced a resolve of the same tag arrives after the tag was given to a new request, so it ends a record that has not been predicted, and a tag leaks or is duplicated.
     - Serious
     - A record is resolved or killed at most once, and never before its prediction is delivered. A second resolve before reallocation is cancelled. The back end must not send one later (interface rule).
     - ``mispredict``
   * - N2
     - A request in S1 reads the row that the flush walk writes at the same edge, and its read is undefined.
     - Serious
     - The row being walked counts in the collision compare.
     - ``flush``
   * - N3
     - A reload word starts while a CTRL write is in its setup phase, and the write then completes during the handshake, so the core keeps the old CTRL.
     - Serious
     - A reload or unasked word starts only while no write of CTRL or of a command is in its setup or access phase, and every word carries the current CTRL.
     - ``resets``
   * - N4
     - The plan and the interface gave a stalled request the history of different cycles.
     - Serious
     - Both now say the cycle in which the request leaves S1.
     - ``stall``
   * - N5
     - A command written while the core is in reset, or before its reload ends, is accepted and then dropped.
     - Serious as reported
     - Not changed in logic: a dropped flush is harmless because the reset walk has cleared the tables. The interface states that commands are dropped then, so an injection must be written again.
     - ``resets``
   * - N6
     - The CTRL used to train a resolve was not stated.
     - Minor
     - The core's copy in U1.
     - ``flush``
   * - N7
     - A whole-entry chooser mask loses one of two updates of different fields.
     - Minor
     - The chooser mask covers only the fields that change.
     - ``hotloop``
   * - N8
     - When the LFSR steps was unclear with no candidates or no kind enabled.
     - Minor
     - It steps on every training resolve whose prediction was wrong or missing.
     - ``random``
   * - N9
     - A parity error of a request squashed in S4 was counted or not, depending on the reader.
     - Minor
     - Counted when the request leaves S3.
     - ``parity``
   * - N10
     - STATUS after a reset of either domain was unclear, and a core reset changes many Gray bits at once.
     - Minor
     - The count belongs to the core, and a read in the two ``pclk`` cycles after a core reset may be wrong. Stated, not changed.
     - ``resets``
   * - N11
     - An armed injection could be used by the walk.
     - Minor
     - Walk writes never carry an injection.
     - ``parity``
   * - N12
     - The base rule at confidence 0 was unclear.
     - Minor
     - The base row replaces its target like a provider.
     - ``random``
   * - N13
     - Late or repeated reports of a tag, and the liveness test of a restore, were undefined.
     - Minor
     - The report precedes the resolve, a repeated report overwrites the checkpoint, and the restore tests whether the checkpoint was written since allocation.
     - ``mispredict``
   * - N14
     - The cycle in which the core loads a word shows at no port.
     - Minor
     - The synchronizer depth is specified, so the load edge follows from the clock phases.
     - ``resets``
   * - N15
     - A prediction delivered at the edge where a core reset takes hold has no record afterwards.
     - Minor
     - The interface states that no record survives a core reset.
     - ``resets``
   * - N16
     - The plan miscounted the tables read for each request.
     - Minor
     - Corrected to five to nine.
     - None needed

Functional ECO 1 (allocation off)
---------------------------------

The plan of version 1.3 (ALLOC_OFF as a functional ECO on the 1.0 layout) was reviewed against the requirements and the released specification before any design work, which gave E1 to E4. The plan as fixed, with the specification's section Version 1.3: allocation off, was then reviewed once more in the same way, against the requirements and the changed plan only (E5 onwards).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A gate on ``kind_allocate`` lies in series on the worst setup path (``u_update.u0_target`` through ``prediction_right`` and the allocation choice to ``u_update.u1_write_*``, +26.6 ps at SS in run r06). An AND2 at SS with derate costs 31 to 46 ps, which an ECO that only adds cells cannot win back, and ``kind_allocate`` is no net of the optimized netlist.
     - Serious
     - ALLOC_OFF is ORed into the kind disables at the update unit's loads of ``core_ctrl[3:1]``, which are register outputs with the whole cycle. The prediction side keeps the original nets, and the base table's miss term gains one gate off the compare path.
     - goal ``setup_slack_func_SS_ns`` of the ECO configuration (the worst SS path ends on ``u_update.u1_write_*``)
   * - E2
     - Bit 4 of the read data is a constant in 1.0 (``apb_prdata[4]`` tied low). With three new registers, CTRL = 0x11 reads back 0x01, so equivalence and the testbench fail, and the 1.0 allow lists name a pin that is no longer constant or unread.
     - Serious
     - A fourth register, ``apb_read_data[4]``, drives ``apb_prdata[4]``. The tie cell is removed as the one named exception to the placement keep, and ``apb_pwdata[4]`` and ``apb_prdata[4]`` leave the ECO configuration's allow lists.
     - equiv and structure on the ECO database; CTRL read-back in ``apb`` and ``alloc_off``
   * - E3
     - The 1.0 ``apb`` trace writes CTRL = 0xFFFFFFF1 and expects 0x00000001, and training after it skips allocations that the 1.0 model made, so the 1.0 traces fail on 1.3. A configuration that keeps design.json would also compare the ECO netlist with the 1.0 RTL.
     - Serious
     - The ECO has its own design description (design_eco1.json) with the patched RTL and a full trace set from the patched generator. The 1.0 traces serve only 1.0.
     - bench and rtl of the ECO configuration; the 1.0 bench unchanged
   * - E4
     - Nothing holds ALLOC_OFF across a mispredict, a flush, a core reset alone or an APB reset alone. A reload word that drops the bit (as 1.0's ``{2'b00, apb_ctrl}`` would) resumes allocation after a core reset while CTRL reads back 1, and every trace still passes.
     - Serious
     - The run ``alloc_off``: the bit set under traffic, mispredicts on empty and trained tables, a flush, a core reset alone and an APB reset alone with the bit set, each followed by training, then the bit cleared with a choice between two zero-useful candidates.
     - ``alloc_off``, bit-exact against the patched model. No mutant of the draw falls on the new logic (run e01), so faults planted by hand in a copy of the patched RTL stand in (doc/verification.rst)
   * - E5
     - The run as planned steps the LFSR with the bit set and then passes resets, which reseed it, so the choice between two candidates after the bit is cleared cannot show whether the LFSR kept stepping. Either candidate also gets the same entry, which the ports do not tell apart.
     - Serious
     - The LFSR check comes after the last reset: with the bit set, misses step the LFSR until the choice differs from an unstepped one, and after the bit is cleared the next allocation chooses between two empty global tables. A later prediction of that branch shows which of the two took the entry.
     - ``alloc_off``
   * - E6
     - Each register of the word loads on an enable, so a new register clocked from a free leaf would capture the held word before the synchronized request, and one on another gated branch would miss the load.
     - Serious as reported
     - None needed. The bit-3 registers of CTRL, the held word, the core's copy and the read data have no clock gate in 1.0 (enable groups under eight bits hold through a mux), and each new register copies its twin's hold mux and clock leaf. The resynthesized patch gates the held word and ``apb_reload_due`` (eight bits) with a 34th clock gate, which equiv proves equal to the layout's mux.
     - equiv and crossings of the ECO configuration
   * - E7
     - If the base table's gate sat after the injection's choice of row write, an armed injection would be spent on a write that is never issued.
     - Minor
     - The gate sits on the base collision term, ahead of the row-write and injection logic, so an injection waits for the next row write actually issued (doc/interface.rst).
     - ``alloc_off``
   * - E8
     - A CTRL write with bit 4 set that completes at the edge where the reload after a core reset is due, or that starts in the first ``pclk`` cycle after an APB reset, could lose bit 4 to the reload word while CTRL reads back 0x11.
     - Minor
     - The write has priority over a reload due at the same edge and carries bit 4 in its own word (doc/interface.rst, Wait states).
     - ``alloc_off``
   * - E9
     - Without a candidate of nonzero useful count and a resolve in which two kinds hit, a mutant that leaves the decrement ungated or gates the chooser with the bit survives.
     - Minor
     - The run holds two useful counts at 3 while a third branch misses with the bit set, and trains the chooser with the bit set until a later prediction changes.
     - ``alloc_off``
   * - E10
     - The 1.0 GHz grade is never timed on the 1.3 database.
     - Minor
     - None needed. The grade is its own configuration of the 1.0 RTL, which the ECO does not change, and 1.3 is built and signed off at 850 MHz only.
     - sign-off of the grade, unchanged
   * - E11
     - Equivalence matches registers by name, so new registers named otherwise than by synthesis leave four unmatched registers on each side.
     - Minor
     - The ECO names the four registers as the synthesis script does (``u_apb.apb_ctrl[4]$_DFF_P_`` and so on).
     - equiv of the ECO configuration
   * - E12
     - The SDC's exceptions are bound to the pins that exist when it is read, so in the ECO's own session the new held-word bit was timed into ``clk`` as a path of one clock (-209.5 ps of hold at ``u_apb.core_ctrl[4]/D`` in run e01).
     - Minor
     - The ECO reads the SDC again after the netlist change. Sign-off reads it on the final netlist and was not affected.
     - run e01

Compact derivative (version 1.4)
--------------------------------

The plan of version 1.4 (version 1.3's function laid out afresh in a 2:1 outline of 15,117.1 um2) was reviewed against the requirements and the released specification before any design work, which gave D1 to D5. The plan as fixed, with the specification's section Version 1.4: compact derivative, was then reviewed once more against the requirements and the changed plan only (K1 onwards).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The floorplan check counts a macro pair only when its channel is 14 +/- 1 um and flags a mirrored macro that faces a neighbour across less than 9 um, and macro_place.tcl fixes 14 and 10 um. Passing the check then needs at least 153.6 um of fixed row, while FLW 104 allows at most 165.24 - 15 = 150.24 um, so no row that fits the compact core passes both, and 1.0's widths stop at FLW 104 with gaps of 1.88 um.
     - Serious
     - Channel width, strip width and least gap are flow variables (``MACRO_CHANNEL_WIDTH``, ``MACRO_STRIP_WIDTH``, ``MACRO_MIN_GAP``) read by both scripts, with 1.0's 14, 10 and 5 um as defaults. The compact layout sets 12 and 8 um.
     - the floorplan check on the compact floorplan and on its placement in CI; 1.0 and the grade rebuilt byte for byte in the release; ``make LAYOUT=compact checks-selftest``, where the check fails with the channel 2 um off its setting
   * - D2
     - At 56% the cells and macros need a core of 15,680 um2, more than the whole compact die, and core_size.tcl stops above 59% while the checks hold 56 +/- 1. Replacing 56% by whatever the first floorplan measures would compare the design with itself, and nothing would bound the rows at about 72% after repair.
     - Serious as reported
     - 56% stays 1.0's target. The derivative's own target of 66% is fixed before its first floorplan in ``FLOORPLAN_UTILIZATION``, which core_size.tcl (stop above 69%), the floorplan check and check_targets.tcl all read.
     - the floorplan check and core_size.tcl on the compact floorplan; ``make LAYOUT=compact checks-selftest``, where both fail on a target 10 points low
   * - D3
     - A grid rule of "no macro more than one M7 pitch from a pair" passes run r04's grid, whose east macro lay 11 to 20 um from its last pair and dropped 5.39% on VSS.
     - Minor
     - Every point of every macro lies within half a pitch (10.8 um) of an M7 strap of each supply, as in 1.0. The floorplan check measures it (M7 reach).
     - the floorplan check (10.80 um on the compact floorplan, run k01); sign-off's ir check on the routed database
   * - D4
     - A die-area goal with only a maximum passes any smaller die and any die off 2:1 (174.96 x 86.40 um is 15,116.5 um2 at an aspect of 2.025).
     - Minor
     - The goal is the window 15,117.0 to 15,117.5 um2, as 1.0's is, and the floorplan check holds the die and the core to the configured outline and to the aspect.
     - sign-off's goals check; the outline row of the floorplan check
   * - D5
     - The plan gave 23.4 um of rows on each side of the band, but the band snaps to y = 25.92 to 59.52 um, which leaves 22.68 um of rows south (16% less than 1.0's 27.00 um) and 24.03 um north. The south band holds the records and the update unit.
     - Minor
     - The band heights are derived from the snapped position, the density of each region is read on its own at the first placement (flow/scripts/band_density.tcl), and the band moves north by a pitch if the north band has the room.
     - the first placement's record, runs/k01-compact-first-placement.rst, with the density per region
   * - K1
     - The derivative moves the starting utilization from 56% to 66%, and the floorplan check, core_size.tcl and check_targets.tcl all take their target from ``FLOORPLAN_UTILIZATION``. One edit of that variable therefore moves both the design and what passes (66 set on the 1.0 layout would accept 65.8% against 1.0's 56%).
     - Serious as reported
     - Not changed. The variable does not size the core, which ``CORE_AREA`` fixes and the locked die-area window holds, so it cannot move the design, only what the utilization rows report. The locked limits hold no utilization figure. Each layout sets the variable once, in flow/config.mk (56) and flow/compact/config.mk (66), the specification derives both, and the checks print the target that they used.
     - sign-off's goals check (die area); the floorplan check and ``make checks``, which print the target; ``checks-selftest`` with a target 10 points low
   * - K2
     - Two figures of the specification were wrong: a gap of 1.0's frozen outline keeps 1.84 um of row, not 2.56 um (p03's larger core), and the north halo ends 0.12 um into a row, so the whole rows north of the band span 24.03 um (1.0: 25.65 um), not 24.18 um.
     - Minor
     - Corrected in Version 1.4: compact derivative.
     - ``make band-density`` on the floorplans of 1.0 and k01
   * - K3
     - The plan's estimates (6,300 um2 of cells and taps, 9,370 um2 of rows, 68% and 72% row density, up to 1.5 points for ECO 1's netlist) differ from the first floorplan's figures (6,180 um2, 9,337.5 um2, 66%, 0.83 points).
     - Minor
     - The specification gives the measured figures of run k01.
     - runs/k01-compact-first-placement.rst
   * - K4
     - Narrower halos on the macros' non-pin edges are a planned lever, but no variable sets them, and the keep-out check holds every edge to 2.0 and 1.08 um, so using the lever would fail CI on a correct floorplan.
     - Minor
     - The halos are flow variables already (``MACRO_HALO_X``, ``MACRO_HALO_Y``), which macro_place.tcl, pdn.tcl and the keep-out check read. A separate non-pin halo gets a variable of its own, read by the same scripts, if the lever is used.
     - the floorplan check on each compact run
   * - K5
     - The derivative edits macro_place.tcl, check_floorplan.tcl, check_targets.tcl and the Makefile, which 1.0, version 1.3 and the grade also use, while the requirements keep a frozen design's scripts as they are so that make rebuilds its database.
     - Minor
     - Every new variable defaults to 1.0's value, so the edits leave 1.0 and the grade unchanged, and the rebuild is compared.
     - 1.0's floorplan rebuilt byte-identical to release 1.3's after the edits (run k01); release 1.4's comparison of 1.0, ECO 1 and the grade with release 1.3
   * - K6
     - The proof behind shift.sdc's hold exceptions took its endpoints from OpenSTA's paths out of ``u_apb.apb_word``. In the netlist synthesized from the patched RTL the held word sits behind a clock gate, whose SE is 1 in shift mode, and OpenSTA then passes no clock edge to it, so the check found no path and failed on the compact layout, although sign-off's exceptions check found the exceptions in force.
     - Serious
     - scripts/check_shift_capture.tcl walks the netlist forward from the held word to every register, clock gate and macro input clocked from ``clk``, past cells that the case analysis holds constant. On 1.0's database it finds 360 endpoints where the paths gave 352, and proves all of them.
     - ``make LAYOUT=compact checks`` (run k03); the check on 1.0's, the grade's and ECO 1's release 1.3 databases; ``checks-selftest`` with ``scan_en`` at 0

Functional ECO 2 (register writes in a held core reset)
-------------------------------------------------------

The changed plan of ECO 2 (Register crossing, the wait states of Registers, and the ready outputs after a core reset in doc/integration.rst) was reviewed against the requirements and the changed plan only, with cases of short and long resets of either domain, writes in every phase of a handshake in flight, CTRL written several times in one reset, and clock ratios. Writes in a held reset stay bounded, their commands are dropped, the reload takes the last CTRL, and a stream of writes cannot hold back the reload, because each write's word serves as the reload. The cases that the plan did not meet or left open are H1 to H5. H6 was found while the testbench's case for ECO 2 was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``apb_presetn`` is released after the walk, and a write of CTRL or of a command is in its setup phase in the first ``pclk`` cycle after the synchronized APB reset ends. The unasked word cannot start while that write is in progress, so the write's word becomes the reload one ``pclk`` cycle later, and the ready outputs rise up to four ``pclk`` and three ``clk`` cycles after the release, not three and three as stated.
     - Minor
     - doc/integration.rst gives four ``pclk`` cycles and three ``clk`` cycles (under 38 ``clk`` cycles at 850 MHz and 44 at 1.0 GHz), plus one cycle of each clock for a synchronizer that settles late.
     - reasoning only: no run has a write in the first cycle after an APB reset while the core waits for its reload
   * - H2
     - Each leg of the handshake can take up to four ``clk`` periods (the crossing's one-period bound, the wait for the capturing edge, the second flop, and the acknowledge's crossing), so five wait states need ``clk`` more than four times as fast as ``pclk``, not three. At three times as fast, a write can see seven wait states.
     - Minor
     - The wait-state rule in doc/interface.rst gives "more than four times as fast". The ratio is 8.5 at 850 MHz and 10 at 1.0 GHz.
     - the ``resets`` run, which holds every write in a held core reset to five wait states
   * - H3
     - The plan did not say whether the core reset clears the edge-detect flop behind the request synchronizer. Either way fits the interface, but the two differ at the ports when a synchronized request is high as the reset ends and a FLUSH follows, so a cycle-exact testbench could not be written from the plan.
     - Minor
     - Register crossing states that the core reset clears the flop, so such a request loads its word at the first ``clk`` edge after the reset, as the reload. Clocks and resets names the request synchronizer as the one exception to the synchronous resets.
     - the model and the ``resets`` run
   * - H4
     - A FLUSH whose setup phase falls in a held reset can complete after the reset has ended and the reload has been loaded, and then starts a walk after the reset walk, while the interface's row spoke of a command "written while the core is in reset".
     - Minor
     - The interface's row is decided by the edge at which the write completes: a command whose write completes in the reset or before the reload is dropped, and one that completes after the reload is carried out.
     - the ``resets`` run, whose writes all complete in the reset
   * - H5
     - A command written just before a core reset, whose word the core has not loaded when the reset takes hold, is dropped, which no document said. For ERRINJ the plan's advice to write a dropped injection again cannot be followed, because software cannot see the loss.
     - Minor
     - A row of the interface's table gives the case, and says that an error injection is written once ``STATUS.BUSY`` reads 0 after a core reset.
     - not tested: the testbench has no case of a command overtaken by a core reset
   * - H6
     - At power-up the register side's request flop holds an arbitrary value until ``apb_pclk`` has clocked the APB reset, and the request synchronizer, which the core reset no longer clears, follows it. If ``rst_n`` is released before that, the core can load an arbitrary held word as its reload, and CTRL is wrong until the register side sends its own word. Without ECO 2 the same happens when ``apb_pclk`` does not run at all before the release, and the synchronizer narrowed the case only to that.
     - Minor
     - doc/integration.rst requires ``apb_presetn`` to be asserted over at least two edges of a running ``apb_pclk`` before ``rst_n`` is released at power-up. The design is not changed.
     - not tested: the testbench releases the APB reset first
