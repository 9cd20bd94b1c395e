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
