Verification
============

The testbench ``jubbah_itp_tb`` (tb/jubbah_itp_tb.sv) drives ``jubbah_itp`` from a recorded trace and compares the outputs of each clock domain, all but ``scan_out``, just before each rising edge of that clock. The traces are written by tests/gen_cases.py, which steps the reference model (model/itp_model.py) edge by edge in time order and chooses each input from what the model shows at its ports, as a fetch unit, a back end and an APB master would. The testbench holds no model of its own, so the same traces check the RTL and the gate-level netlists. The design stands once, as ``dut``, with its default parameters.

Timing
------

``clk`` rises at every multiple of its period P, the period that the testbench is run at (1,176 ps for 1.0, 1,000 ps for the 1.0 GHz grade), with its high phase P/2 long, and ``apb_pclk`` at 3,333 ps and every 10,000 ps after. At both periods the edges of the two clocks never coincide. Inputs change 100 ps after a ``clk`` edge and 500 ps after a ``pclk`` edge. Outputs are compared 1 ps before the edge. A reset asserted or released inside a cycle is an event of the trace at its own time, at least 20 ps away from any edge.

Both resets are asserted from time 0, ``apb_presetn`` is released first and ``rst_n`` about 15 ns later. The outputs at the first two ``clk`` edges and the first ``pclk`` edge are not compared, because the gate-level runs start from arbitrary initial states. From then on every output but ``scan_out`` is compared in every cycle, the prediction outputs also while ``pred_valid`` is low. ``scan_out`` is never compared. The RTL ties it low, and on the stitched netlists each ``scan_out`` is the last flop of its chain, which the functional specification leaves undefined. The testbench holds ``scan_en``, ``scan_mode`` and ``scan_in`` at 0.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - Run the trace tests/cases/Pps/NAME.hex, where P is the period in ps (tests/cases/1176ps/ at 1.176 ns, tests/cases/1000ps/ at 1.000 ns). A missing or empty trace fails the run.
   * - ``+period_ns=P``
     - The ``clk`` period, which the sign-off command adds from the first clock of design.json (1.176 for 1.0, 1.0 for the grade). The trace's header names the period it was made for, and a run at another period stops before reset with ``period_ns P, the trace FILE is made for Q ns`` and ``BENCH FAIL``. No value fails the run.
   * - ``+trace=FILE``
     - Optional: run FILE in place of the trace that ``+test`` and the period choose. The same header check applies. scripts/bench_period_check.sh uses it to run each period's ``workload`` trace at the other period.

A run prints up to ten ``MISMATCH`` lines (time in ns, signal, expected and actual values in hexadecimal) and then ``BENCH FAIL``. A passing run ends with ``BENCH PASS``. A watchdog fails the run 200 ns after the trace should have ended.

Traces
------

A trace is a text file for ``$readmemh``, one 288-bit record in hexadecimal per line, after a comment line that names the generator. Bits 287 to 284 hold the kind and bit 280 says whether the outputs are compared.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Contents
   * - 7
     - header
     - Length of the trace in ns (bits 31 to 0), ``clk`` period in ps that the trace is made for (bits 63 to 32)
   * - 1
     - ``clk`` edge
     - Expected ``clk`` outputs (bits 279 to 218), ``clk`` inputs to drive after the edge (bits 204 to 0)
   * - 2
     - ``pclk`` edge
     - Expected APB outputs (bits 279 to 246), APB inputs to drive after the edge (bits 42 to 0)
   * - 3
     - ``rst_n`` change
     - New level (bit 32) and time in ps (bits 31 to 0)
   * - 4
     - ``apb_presetn`` change
     - New level (bit 32) and time in ps (bits 31 to 0)
   * - 5
     - window start
     - Counting starts at the next ``clk`` edge
   * - 6
     - window end
     - Expected rates as numerators (bits 15 to 0 for predictions, 31 to 16 for resolves) over a denominator (bits 47 to 32)
   * - 15
     - end
     -

Fields are packed in port order, first port in the most significant bits: ``fetch_req_ready``, ``fetch_hist_ready``, ``pred_valid``, ``pred_hit``, ``pred_target``, ``pred_tag``, ``res_ready``, ``scan_out`` for the expected ``clk`` outputs (the ``scan_out`` field is written by the generator but not compared), and the input ports of the interface specification in their order for the inputs. The edge records of each clock are taken in order, the n-th ``clk`` record belonging to the edge at n x P.

At a window end the testbench prints ``FIGURE prediction_rate_pct``, ``FIGURE update_rate_pct``, ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. A prediction counts when ``pred_valid`` is high and ``fetch_stall`` low at an edge, and a resolve when ``res_valid`` and ``res_ready`` are high. A rate that differs from the expected fraction is a mismatch.

Generator
---------

``python3 tests/gen_cases.py [NAME ...] [--period-ps P ...]`` (``make cases``) rewrites the traces, all of them at both periods by default, into tests/cases/1176ps/ and tests/cases/1000ps/. Both sets come from the same model, seeds and runs. The traces order ``clk`` and ``pclk`` events by absolute time, so at another period the APB handshakes and the resets fall in other core cycles, and each period has traces of its own. A reset asserted or released inside a cycle keeps its place in the cycle: its offset from the edge is written in ps of a 1,176 ps cycle and scaled to the period. Where a ``pclk`` edge and its drive time push a reset out of its core cycle, the latest free time before the wanted one is taken (once, in ``random`` at 1,000 ps). The generator keeps the rules that the interface specification sets for the fetch unit and the back end:

- a request is held until it is accepted, and a prediction is matched to the oldest request in flight,
- the outcome report of a block follows the delivery of its prediction, in program order, and a resolve is never accepted before its block's report (except for a discarded block whose report is withheld on purpose),
- each delivered prediction gets one resolve, d cycles after its delivery, in order unless a case says otherwise,
- after a mispredict or kill the predictions of younger records are dropped, the mispredicted block's corrected outcome is the next report, and fetch continues on the correct path.

Each run also states goals that are checked on the model side, for instance that a report was offered in each of U0 to U3 of a mispredict or that a chooser preference trained. ``resets`` holds the goals of the specification's reset test for each domain: the reset asserted alone (the other domain out of reset) in mid-traffic (a request, a report and a resolve offered, or an APB access under way), released alone, and an access offered in the first cycle after it ends, that is the cycle that the first edge of its clock after the release opens (a request for the core, since no tag is live after a core reset, and the setup phase of an access for APB). A run whose goals are not met is not written, and the generator then exits with status 1 (also with ``--keep-going``, which writes it). ``--goals`` lists every goal with its outcome. tests/cases/gen_goal_fault.py is a fault case: it makes the APB agent idle one more cycle after an APB reset, and the generator must then miss that goal and exit 1. ``make cases-check``, which CI runs, writes both sets again in the build folder and compares them with the committed traces. The traces are committed, and each set is kept under 6 MB (5.1 MB at 1,176 ps and 5.0 MB at 1,000 ps).

Runs
----

The runs are listed in design.json in this order. In the sign-off run on r06 they took 1.0 s of simulation in Verilator together.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Contents
     - Review cases
   * - ``workload``
     - Sustained workload of indirect branches with repeating targets, conditional branches, calls and returns. A request, a report and a resolve every cycle (d = 1), no mispredict or kill. The window of 2,400 cycles gives both rates and the activity for power.
     - R4
   * - ``slow_backend``
     - The same traffic with every resolve three cycles after its delivery. The rates over a window of 1,350 cycles must be exactly 8/9.
     - R4
   * - ``resets``
     - Core reset alone in mid-traffic, asserted inside a cycle with a request, a report and a resolve offered, and traffic offered from the first cycle after it. Core reset during a flush handshake (no second walk). APB reset alone with a CTRL write waiting, a read in the first cycle after it, and no walk after it. APB reset after a flush and after CTRL writes. A flush written during a core reset (dropped), and an injection written just after the reset, which waits for the reload's handshake and is then carried out. CTRL writes back to back while the reload is due. Both resets together. The APB reset held for 200 cycles after the core reset ends, so that the reload ends after the walk and ``fetch_req_ready`` and ``res_ready`` rise in the cycle after the core loads the word. CTRL is checked through STATUS, reads of CTRL and the predictions.
     - R6, R7, R14
   * - ``stall``
     - Random stalls, long and short stalls, stalls held across U0 to U2 of mispredicts, a stall with a core reset.
     - R5
   * - ``mispredict``
     - Back-to-back requests with a mispredict of the younger one. Reports and requests offered in U0, U1, U2 and U3 of a mispredict. Kills of the oldest record and of records of ages 1, 3, 5 and 7. Eight records never resolved until a kill of the oldest, and eight kills in a row. Younger resolves, mispredicts and kills in U1 and U2 of a mispredict (cancelled). A resolve of a free tag. A kill and a mispredict of a tag whose report never came. A tag reported twice before its mispredict. A conditional branch reported not taken, with a call and a tagged indirect branch on the wrong path, then mispredicted. A kill of the youngest of eight records (tag 7) with only path tables enabled, after which the refetched branch must be predicted right from the 16-deep path history restored from its checkpoint. Random mispredicts and kills with random delays.
     - R2, R3, C1, C3, C4
   * - ``wrongpath``
     - Wrong paths of 40 to 300 reports of taken branches, calls and returns before the mispredict, reaching the report limit of 256, followed by predictions that depend on the restored history. A branch whose target only the 640-bit direction history can tell, with wrong paths of up to 200 cycles inside its loop. The report limit reached on the correct path and ended by a resolve, then reached once by the checkpoint of each of the eight tags. Calls and returns 20 deep. 32 call and return pairs under one outer call, with a branch after them that depends on the frame below.
     - R1, C2
   * - ``flush``
     - A flush with eight records in flight, resolved after the walk with no table write. Flushes under full traffic, back-to-back flushes and a flush during a walk. CTRL changes and per-kind disables in mid-traffic.
     - R3, R6, R14
   * - ``parity``
     - A request whose raw tag hash is 0, right after reset (miss, no parity error), then trained. Error injection on new branches, with the count read from STATUS. An injection armed before a flush, which the walk must not use. A bad base row read until the count saturates at 255. A hot branch whose target alternates, so that replacements and counter updates of one row follow each other, with no parity error.
     - R12, C6
   * - ``hotloop``
     - One branch every cycle until its counters saturate and every prediction hits. Two busy branches in one chooser row whose global history is right and path history wrong, the younger one seven cycles behind the older so that its chooser read meets the older one's write. Both preferences must train to global. After a flush, with the path and call tables off and every direction bit taken, two branches that share every row (equal ``f7``, different ``f13``) are fetched one at a time. The first is trained in the 160-bit table to confidence 3 and then moves to the 640-bit table, which leaves its 160-bit entry at confidence 2 with a useful count of 2. The second misses into the 24-bit table and decays the useful counts of both longer rows until the 160-bit row is taken. Its new entry must start at confidence 0, so its next wrong target replaces it and is then predicted.
     - R13, C5
   * - ``apb``
     - Every register read and written, unmapped offsets and a write to STATUS (``apb_pslverr``), back-to-back command writes that wait for the handshake, STATUS.BUSY read during the reset walk and a flush walk, and accesses with idle cycles between them.
     -
   * - ``random``
     - Everything mixed: random stalls, mispredicts, kills, withheld reports, back-end delays of 1 to 8, CTRL writes, flushes, error injection, PC bits 1 and 0 set, a core reset and an APB reset.
     -

The review cases R8 to R11 concern timing, power and the floorplan and are covered outside the testbench.

Coverage and mutants
--------------------

The runs reach every line and every branch of the RTL but one, the ``scan_mode`` arm of ``itp_reset_sync`` (467 of 467 lines and 157 of 157 branches counted by sign-off in run r06). It is excluded in signoff/jubbah_itp.toml, because ``scan_mode`` is held at 0 in the ``func`` mode and the bypass is used only while the tester shifts.

The default draw gave the results below in the sign-off run on r06. Mutants that a proof shows to change no output, and those set aside by rule because they change only a macro's idle pins or the scan mode, are redrawn and are not counted.

.. list-table::
   :header-rows: 1

   * - Draw
     - Counted
     - Caught
     - Survived
     - Redrawn
   * - all modules
     - 30
     - 29
     - 1
     - 2 (one proved, one set aside)
   * - control logic
     - 20
     - 20
     - 0
     - 1 (proved)

The survivor changes no port behaviour under any inputs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - One bit of the raw tag hash of a tagged table inverted (``g_table[7].u_hash``)
     - The row's write takes its tag from the record, which holds the same inverted hash, so the table keeps a consistent re-encoding of its tags. The only place where the encoding could show is ``nz``, which merges raw tags 0 and 1. The parity of a table's index always equals the parity of its raw tag, because both folds of one history have the parity of the same symbols and ``f7(w)`` and ``f13(w)`` both have the parity of ``w``. Raw tags 0 and 1 therefore never meet in one row, and neither do their inverted pair.

The confidence select of the 160-bit global table (``g_row[1]``, the ``trained`` condition of ``row_confidence``) stuck at 1 is caught by ``hotloop``. It leaves the write mask alone and changes only the confidence that a new entry writes over a row read at a nonzero confidence. That entry starts at the old confidence stepped by one instead of 0. When this leaves it above 0, its first wrong target lowers the confidence and keeps the old target where it should replace it. The run builds exactly this case and fails on the next prediction of the branch.

Project checks on planted faults
--------------------------------

``make checks-selftest`` plants one fault for each of the project's own checks and expects the check to exit 1 naming it. In the release runs of versions 1.2 and 1.3 the make target ran on the ECO database of version 1.0 (byte-identical to run r06's in 1.2, and in 1.3 to that of tag v1.2 built again beside it) with its views, and every planted fault was caught (12 of 12, runs/release-1.2.rst and runs/release-1.3.rst). In release 1.3 it also ran on the grade's databases and caught 12 of 12. Since version 1.4 the target also plants a low utilization target and a channel width off its setting into the floorplan check, on the flow's own floorplan, and reads the patched RTL for the reset faults of 1.3 and 1.4 (``VARIANT=eco1``, ``LAYOUT=compact``). Run on release 1.3's ECO 1 database with its views (``make VARIANT=eco1 checks-selftest CHECK_DB=... VIEWS_DIR=...``), it caught 14 of 14, and on run k03's database of version 1.4 with its views (``make LAYOUT=compact checks-selftest``) 14 of 14 as well, there with a target of 56% against the compact floorplan's 65.81% and a channel of 14 um against its 12 um. The table gives the lines of the 1.0 runs, and for the three floorplan faults those of the ECO 1 run. At release 1.1 the target had stopped on a faulty line of the Makefile, and the selftest script and the core-size fault were run by hand with the target's settings (runs/release-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Planted fault
     - Result
   * - scripts/check_targets.tcl
     - 30 more loads on a prediction-path register (tests/cases/fanout_30_loads.tcl)
     - caught: ``register fanout max 32 loads (u_select.s4_valid), 1 of 5718 over <= 24 loads FAIL``
   * - scripts/scan_shift.py
     - chain 3 cut and rejoined out of order (tests/cases/break_scan_chain.py)
     - caught: ``FAIL chain 3: ... 43 of 65 bits wrong at scan_out``
   * - scripts/reset_xcheck.sh
     - the walk's row counter left without reset (tests/cases/reset_faults.py walk_row)
     - caught: ``FAIL fetch_req_ready: unknown in 1785 of 1880 samples``
   * - scripts/reset_xcheck.sh
     - the S4 clock gate's enable left without reset (reset_faults.py stall_gate)
     - caught: ``FAIL clock gates: 285 edges with an unknown enable``
   * - scripts/check_shift_capture.tcl
     - ``scan_en`` held at 0 in place of shift.sdc's 1
     - caught: ``FAIL u_update.u1_write_parity[8]$_DFF_P_/D: u_update.u1_write_parity[8]$_DFF_P_/SE is '0' in shift mode, not 1``
   * - scripts/check_views.py
     - one LEF pin moved by 1.08 um (tests/cases/view_faults.py lef_pin)
     - caught: ``FAIL lef signal pins: res_pc[3] at M5 14.664 0, database M5 13.584 0``
   * - scripts/check_views.py
     - the setup arc of ``fetch_stall`` removed from the SS late model (view_faults.py liberty_arc)
     - caught: ``FAIL liberty ss_late setup and hold arcs: fetch_stall setup missing``
   * - scripts/check_views.py
     - the rise setup arc of ``fetch_stall`` moved by 5 ps in the SS late model (view_faults.py liberty_shift)
     - caught: ``1 of 204 arcs off, the largest fetch_stall rise, model 225.9 ps, block 220.9 ps, difference +5.0 ps``
   * - scripts/check_views.py
     - the SS early model given the late model's clock-to-output tables (view_faults.py liberty_early)
     - caught: ``FAIL model ss_early fetch outputs clock-to-output: ... 4 of 4 arcs off, the largest fetch_hist_ready fall at 10 fF, model 713.2 ps, block 501.6 ps, difference +211.6 ps``
   * - scripts/check_views.py
     - release 1.0's jubbah_itp_slow.lib left beside the four models (view_faults.py liberty_stale)
     - caught: ``FAIL liberty files: jubbah_itp_slow.lib beside the models``
   * - scripts/gds_compare.py
     - one M2 shape of the hand-off GDS moved by 0.072 um (tests/cases/move_gds_shape.py)
     - caught: ``FAIL geometry: XOR not empty on 20/0``
   * - flow/scripts/core_size.tcl
     - a utilization target 10 points below the layout's (46% for 1.0, the grade and 1.3, 56% for 1.4); 50% up to release 1.3
     - caught: ``[ERROR FLW-0201] the netlist fills 55.98% of the fixed core, over 46% + 3``
   * - scripts/check_floorplan.tcl
     - the same low target, on the flow's own floorplan (2_floorplan.odb)
     - caught: ``FAIL utilization 56.57% against 46% within 1 point``
   * - scripts/check_floorplan.tcl
     - ``MACRO_CHANNEL_WIDTH`` 2 um above the layout's setting, on the same floorplan
     - caught: ``FAIL macro orientation 0 of 4 pairs facing across 16 um with the left one MY``

The floorplan checks (scripts/check_floorplan.tcl, scripts/check_place_reports.py) were seen to fail on the faults of tests/cases/place_faults.tcl and flip_macro_def.py before run p04, and were not run again here.

Gate-level runs and equivalence
-------------------------------

The sign-off command runs every test of the testbench on the synthesized netlist and on the final netlist, each from three random initial states and from all ones. In run r06 all 88 of these runs passed. It also proves the final netlist equal to the synthesized netlist and to the RTL. Both proofs are made with ``scan_en`` and ``scan_mode`` at 0 and leave ``scan_out[0]`` to ``scan_out[7]`` out. The bench, the gate-level runs and the proofs therefore never check the scan outputs or the shift path. scripts/scan_shift.py checks them instead, by a shift through every chain of the netlist, and it passed all eight chains of the r06 ECO netlist. The timing of the shift path is checked by sign-off in the ``shift`` mode.

The 1.0 GHz grade is built from the same RTL and runs the same testbench on its own traces (tests/cases/1000ps/). The full sign-off run of the grade's ECO database from release 1.1 with these traces passed the bench (11 of 11 runs), the gate-level runs (88 of 88), coverage (467 of 467 lines and 157 of 157 branches) and mutants (29 of 30 and 20 of 20, the same survivor as at 1.176 ns), and 1.0's run on r06 gave the same figures with the rewritten testbench (runs/t01-testbench-both-periods.rst).

Version 1.3
-----------

Version 1.3 (``CTRL.ALLOC_OFF``) is verified by the same testbench on the patched RTL in build/eco1/src, as design_eco1.json names it. Its traces are in tests/cases/eco1/1176ps. They are written by tests/gen_cases.py with eco/gen_cases.patch, which steps the model with eco/model.patch (``make cases-eco1``, and ``make cases-eco1-check`` writes them again and compares). There are traces at 1,176 ps only, because 1.3 is built at 850 MHz alone. Eleven runs are those of 1.0 written again, and of these only ``apb`` differs from its 1.0 trace beyond the first line, because its write of CTRL = 0xFFFFFFF1 now sets ALLOC_OFF. The twelfth run is ``alloc_off``.

While the core's copy has ALLOC_OFF set, the generator evaluates U1 of every training resolve a second time with the bit clear, before the edge that registers the write commands. A write that only the second evaluation makes is counted as withheld, by kind (a new entry on an empty or a used row, a base entry, a useful decay), and the goals of ``alloc_off`` count these per step of the run. Two steps place an APB access against a word that the APB side would send by itself. For these the APB agent holds its next access until a condition on the model is met, and a copy of the model stepped on without APB traffic gives the ``pclk`` edge at which that word would have started.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Contents
     - Review cases
   * - ``alloc_off``
     - ALLOC_OFF set under traffic on trained tables and read back as 0x11. New entries on empty and used rows and base entries are withheld, also on mispredicts, while providers and the chooser keep training. Two useful counts held at 3 while a third branch misses with the bit set, which decay only after the bit is cleared. A flush, a core reset alone and an APB reset alone with the bit set, each followed by training. The tables stay empty after the flush and after the core reset, whose reload carries the bit, and the APB reset clears it. The LFSR stepped by misses with the bit set, which the choice between two empty global tables after the bit is cleared must show. An error injection armed with the bit set, which a mispredicted miss must not use, and which then goes to the next row write issued (a base target replaced) and is read back as a parity error. Chooser training with the bit set that turns a later prediction from the path entry to the call entry. A CTRL write of 0x11 that completes at the ``pclk`` edge at which the reload after a core reset would start, and one whose setup phase starts in the first ``pclk`` cycle after an APB reset alone and holds off the unasked word. Both read back 0x11, and the core withholds the allocations that follow. 60 goals in all.
     - E4, E5, E7, E8, E9

The ECO configuration's function checks on the traces of commit a28a4d5 (``signoff run signoff/jubbah_itp_eco1.toml`` with ``--only lock,design,bench`` and with ``--only coverage,mutants``) gave the figures below, and the full sign-off of run e02 gave the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs passed in 1.3 s of simulation together. ``alloc_off`` runs 7,461 ``clk`` cycles (8.8 us) in 0.14 s.
   * - coverage
     - 467 of 467 lines and 157 of 157 branches, with the exclusion of 1.0
   * - mutants, all modules
     - 29 of 30 caught, 2 redrawn (one proved, one set aside). The survivor is that of 1.0 (``g_table[7].u_hash``, above).
   * - mutants, control logic
     - 20 of 20 caught, 1 redrawn (proved)

No mutant of the draw falls on the logic of ALLOC_OFF, so the RTL of 1.0 and faults planted by hand in copies of the patched RTL stand in. Each was built with the bench's Verilator command from that run and run on the ``alloc_off`` trace, and each failed it. None of the copies is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Step that fails
     - First mismatch
   * - The RTL of 1.0, without the bit
     - bit set under traffic
     - ``1163.332 ns apb_prdata expected 11 actual 1``
   * - Useful decay not gated by the bit
     - useful counts
     - ``2267.327 ns pred_hit expected 1 actual 0``
   * - The reload word without the bit
     - core reset
     - ``3786.719 ns pred_hit expected 0 actual 1``
   * - The injection chosen before the bit gates the base miss write
     - error injection
     - ``6085.799 ns pred_hit expected 0 actual 1``
   * - The armed injection cleared by the withheld base miss write
     - error injection
     - ``6085.799 ns pred_hit expected 0 actual 1``
   * - A reload due at the write's edge replacing the written bit
     - reload race
     - ``6878.423 ns pred_hit expected 0 actual 1``
   * - The unasked word after an APB reset replacing the written bit
     - APB reset and write
     - ``7666.343 ns pred_hit expected 0 actual 1``
   * - The chooser write gated by the bit
     - bit set under traffic, and chooser training
     - ``1809.863 ns pred_target expected 5494f2f5c00 actual 1307f9237cc0``, and in the chooser step ``6612.647 ns pred_target expected 1a24ee11bbbf actual b490f9d465``

The goals of the last four steps were also seen to miss, with the generator exiting 1, on copies of the patched model that carry the injection, reload, unasked-word and chooser faults, on a generator that sets up the reload-race write one ``pclk`` cycle late, and on one that sets up the early write two cycles late. The gate-level runs and the other checks of the ECO configuration were not part of these runs.

Version 1.4
-----------

Version 1.4 is version 1.3's function laid out afresh, so its configuration (signoff/jubbah_itp_compact.toml) names design_eco1.json: the same patched RTL, testbench and traces. Sign-off runs the bench, the gate-level runs, coverage and mutants on the compact layout's own netlists. CI runs the testbench of design_eco1.json once, for the ECO 1 configuration, and for the compact layout only the lock and design checks of its configuration, because the bench, coverage and mutant checks would repeat the same runs on the same RTL.

ECO 2
-----

ECO 2 is verified by the same testbench on the RTL of build/eco2/src (1.3 and 1.4, design_eco2.json, traces in tests/cases/eco2/1176ps) and of build/eco2_1000/src (the grade, design_1000_eco2.json, traces in tests/cases/eco2/1000ps). The traces are written by tests/gen_cases.py with the patches of eco/eco2/, after those of ECO 1 for 1.3, which step the model with eco/eco2/model.patch (``make cases-eco2``, and ``make cases-eco2-check`` writes them again and compares). In the patched model the core reset no longer clears the request's synchronizer. Every trace but ``resets`` equals that of ECO 1 (1,176 ps) or of 1.0 (1,000 ps) beyond its first line.

``resets`` differs from its step "core reset during a flush handshake" on: the handshake that the core reset used to cut now runs to its end, so the FLUSH write completes two ``pclk`` cycles later and the later steps move by 20 ns. A last step holds the core in reset for 833 ns (708 ``clk`` cycles at 1,176 ps) while ten writes go through: CTRL 0x3, FLUSH, ERRINJ, CTRL 0x9, FLUSH, ERRINJ, CTRL 0xE, FLUSH, CTRL 0xF and ERRINJ, with 0 to 8 idle ``pclk`` cycles before each, so that they meet the reload handshakes in different phases. The reset is released while the last word is still crossing, so that the ERRINJ in it is loaded as the reload. With CTRL 0xF only the base table trains, and a loop of three branches after the reset reads back its first trained row, so an armed injection would show as a miss and a parity error. The goals of the step are that every write completes in the reset with at most five wait states, that the ready outputs rise once, at the end of the walk (131 cycles after the release), that no injection is armed, that the core's copy of CTRL and a read of CTRL hold 0xF, that the loop hits, and that STATUS reads 0. The writes waited 0, 5, 5, 5, 0, 3, 3, 5, 2 and 5 cycles at both periods.

.. list-table:: The new ``resets`` trace on the RTL with and without ECO 2 (Verilator, the bench's command)
   :header-rows: 1

   * - RTL
     - Result
   * - 1.3 with ECO 2, 12 runs at 1,176 ps
     - 12 of 12 passed in 2.6 s. ``resets`` runs 5,807 ``clk`` cycles in 0.23 s.
   * - the grade's RTL with ECO 2, 11 runs at 1,000 ps
     - 11 of 11 passed in 2.2 s
   * - 1.3 without ECO 2, ``resets`` at 1,176 ps
     - fails: ``MISMATCH 1383.332 ns apb_pready expected 0 actual 1`` in the flush-handshake step. Without a limit on mismatches, the last step adds nine ``apb_pready expected 1 actual 0`` lines from 5,433.332 ns and ``6353.332 ns apb_prdata expected f actual 3``.
   * - the grade's RTL without ECO 2, ``resets`` at 1,000 ps
     - fails in the same way, from 1,193.332 ns

On the traces of commit 0051c7c, ``signoff run signoff/jubbah_itp_eco2.toml`` passed the lock, design and bench checks (12 of 12 runs) and, in a run of its own, coverage (100% of lines and branches, with the exclusion of 1.0) and mutants (29 of 30 caught, the survivor of 1.0 in ``g_table[7].u_hash``, and 20 of 20 in control logic). signoff/jubbah_itp_1000_eco2.toml passed the lock, design and bench checks (11 of 11 runs). In run e03 (runs/e03-eco2.rst) the full sign-off of the three ECO 2 configurations ran the bench, coverage, mutants and the gate-level runs on the routed ECO 2 netlists of 1.3, the grade and 1.4, and all passed with the figures above. The reset X check of ``make VARIANT=eco2 checks`` passed on the ECO 2 RTL.

A copy of the patched RTL in which the reload word's injection is not dropped fails the new step (``6344.519 ns pred_hit expected 1 actual 0``), and no other run catches that fault. A copy in which the reload word's flush is not dropped is caught only by the older step "commands during a core reset", because no FLUSH word of the new step is still crossing at the release. The copies are not kept. These cases are not tested: a write whose setup phase falls in the reset but which completes after the reload, a CTRL write still waiting when the reset ends, an APB reset during a held core reset, a command whose word a core reset overtakes (doc/design_review.rst, H5), a write in the first cycle after an APB reset while the core waits for its reload (H1), and a power-up at which ``rst_n`` is released before ``apb_pclk`` has clocked the APB reset (doc/integration.rst, Resets and interface rules). The testbench releases the APB reset first, so it never shows the last case.

Bench change after the first routed database
--------------------------------------------

The bench compared every output, ``scan_out`` included, with the model's trace. The RTL ties ``scan_out`` low, but on the stitched netlist each ``scan_out`` is the last flop of its chain, which the functional specification leaves undefined, so every gate-level run of run r04 failed at 3.527 ns. The bench no longer compares ``scan_out``; the scan ports are checked by scripts/scan_shift.py instead. After the change the sign-off command's gatesim, bench, coverage and mutants checks passed on r04's routed netlist, with the mutant figures unchanged (29 of 30, 20 of 20, the same survivor).
