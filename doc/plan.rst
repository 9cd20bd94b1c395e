jubbah-itp implementation plan
==============================

jubbah-itp predicts the target of indirect branches for one core of a 96-core server chip. It is hardened as one flat ASAP7 block, ``jubbah_itp``, that closes at 850 MHz at the SS corner (0.63 V, 100 C). The fetch unit sends one request per cycle with a 48-bit PC and receives, five cycles later, a hit flag and a 46-bit word-aligned target. The fetch unit also reports the outcome of every fetch block, and the back end resolves every predicted block. Five to nine tables are read for each request (nine at the default count). Tagged tables are indexed and tagged with a hash of the PC and of one of three speculative histories (global direction, path of taken targets, call stack). A PC-indexed base table answers when no tagged table hits, and a per-branch chooser picks between the history kinds that hit.

This document is the functional specification and the implementation plan. Port-level behaviour, including every case in which requests meet on one resource, is in the interface specification (doc/interface.rst). The reference model (model/) follows this document bit for bit.

Parameters
----------

``TAGGED_TABLES`` is a parameter of the top with the range 4 to 8 and the default 8. The package ``itp_pkg`` holds the table list of every count, in the order below. Tables are numbered from 0 in this order, and within a kind they are in order of increasing history length.

.. list-table:: Tagged tables for each count
   :header-rows: 1

   * - ``TAGGED_TABLES``
     - Global direction (bits)
     - Path (taken targets)
     - Call stack (frames)
   * - 4
     - 40, 640
     - 12
     - 12
   * - 5
     - 40, 640
     - 6, 16
     - 12
   * - 6
     - 40, 640
     - 6, 16
     - 4, 16
   * - 7
     - 24, 160, 640
     - 6, 16
     - 4, 16
   * - 8
     - 24, 160, 640
     - 4, 8, 16
     - 4, 16

The design count is 8. The first synthesis (run s01) gave 32,529 cells at six tagged tables and 36,309 at eight, and eight comes nearest the first estimate of 48,000 placed cells. At freeze the estimate is corrected to the measured size at eight tagged tables: about 34,000 synthesized cells (34,226) and 38,000 placed cells (38,081 after the ECO in run r05, 37,285 in run r06). Nothing was padded or cut to meet either figure. The cell limit of the sign-off configuration is 48,000, so its size check allows 72,000 synthesized cells.

Notation
--------

``w`` is the word address of a PC, bits 47 to 2 (46 bits). A target is always such a word address. Bits 1 and 0 of a PC are not used. ``rotl_W(x, n)`` rotates a W-bit value left by n places. ``nz(x)`` is x, or 1 when x is 0.

Three folds of a 46-bit value are used throughout.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Definition
   * - ``f7(v)``
     - 7
     - ``v[6:0] ^ v[13:7] ^ v[20:14] ^ v[27:21] ^ v[34:28] ^ v[41:35] ^ {3'b0, v[45:42]}``
   * - ``f10(v)``
     - 10
     - ``v[9:0] ^ v[19:10] ^ v[29:20] ^ v[39:30] ^ {4'b0, v[45:40]}``
   * - ``f13(v)``
     - 13
     - ``v[12:0] ^ v[25:13] ^ v[38:26] ^ {6'b0, v[45:39]}``

The compressed form of a target ``t`` is ``c(t) = f7(t)``.

Histories
---------

Every accepted outcome report changes the three histories in this order:

1. Direction: the bit ``fetch_hist_taken`` is shifted in.
2. Path: if ``fetch_hist_taken`` is 1, ``c(fetch_hist_target)`` is shifted in.
3. Call stack: if ``fetch_hist_return`` is 1, the top frame is popped. Then, if ``fetch_hist_call`` is 1, ``c(fetch_hist_target)`` is pushed.

The direction history is a 1,024-bit circular buffer with a write pointer. The path history is a 16-entry shift register of 7-bit symbols, newest first. The call stack is a 16-entry stack of 7-bit symbols, top first. A push moves every frame one place down and loses frame 15. A pop moves every frame one place up and fills frame 15 with 0. After a core reset all three are zero.

A history is read through one index fold (7 bits) and one tag fold (13 bits) for each tagged table. With ``s_j`` the j-th newest symbol of the table's kind (j from 0) and L the table's length, the fold of width W is

``F_W = XOR over j = 0 .. L-1 of rotl_W(zext_W(s_j), j mod W)``

For the direction history a symbol is one bit, and bits that were never written are 0. For the path history ``s_j`` is path entry j, and for the call stack it is frame j. The implementation keeps the direction folds as registers, updated on each report by a rotate by one, the new bit at bit 0 and the leaving bit ``s_L`` at bit ``L mod W``. Each direction table keeps its own read pointer (write pointer minus L) as a register, so the 1,024-to-1 multiplexer that fetches the leaving bit is selected straight from flip-flops. The path and call folds are computed from their 16-entry registers.

Checkpoints and slack
~~~~~~~~~~~~~~~~~~~~~

There is one checkpoint for each of the eight tags. A checkpoint holds the direction write pointer, the direction read pointers and folds, the path register and the call-stack register. The report that carries ``fetch_hist_ckpt`` = 1 and tag x writes checkpoint x with the history as it was before that report is applied. A restore of x returns every one of these registers to checkpoint x in one cycle. The direction buffer itself is not copied, so its slots must not be overwritten while a checkpoint can still return to them. The longest direction history is 640 bits, which leaves 384 slots of slack. To keep one rule for every table count, the slack is counted as 256 reports.

A checkpoint is live while its tag's record is live and a report with ``fetch_hist_ckpt`` and that tag has been accepted since the tag was allocated. For every live checkpoint the core counts the reports accepted since the one that wrote it, that report included, and restores do not lower the count. ``fetch_hist_ready`` is low while any live checkpoint's count has reached 256.

Tables
------

Every table is one 128 x 64 macro with one read port and one write port with a bit mask. A tagged or base row holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - parity: even parity over the tag and the target, so that the XOR of bits 63 to 4 is 0
   * - 62:50
     - tag (13 bits). Tag 0 marks an empty row
   * - 49:4
     - target (46 bits)
   * - 3:2
     - confidence (2 bits)
   * - 1:0
     - useful (2 bits)

For a request with word address ``w``, tagged table i has the index ``f7(w) ^ I_i`` and the tag ``nz(f13(w) ^ T_i)``, where ``I_i`` and ``T_i`` are its index and tag folds. The base table has the index ``f7(w)`` and the tag ``nz(f13(w))``. A computed tag is never 0, so an empty row never hits.

A table hits when the row's tag equals the computed tag, the row's parity is good and the read did not collide with a write (below). A tagged table hits only when ``CTRL.ENABLE`` is 1 and its kind is not disabled, and the base table only when ``CTRL.ENABLE`` is 1. A read in which the tags are equal and the parity is bad is a parity error: the table misses, and ``STATUS.PARITY_ERRORS`` counts the request once, however many of its tables had an error. The count saturates at 255. It counts whatever CTRL holds, and counts no collided read. A request is counted at the edge at which it leaves S3, even if a squash removes it at that edge. The count belongs to the core domain: a core reset clears it, and an APB reset does not.

Chooser
~~~~~~~

The chooser has 1,024 entries, eight in each 64-bit row of one more macro. Entry e of a row occupies bits ``8e+7 .. 8e``. The chooser index of ``w`` is ``f10(w)``, of which bits 9 to 3 select the row and bits 2 to 0 the entry.

.. list-table:: Chooser entry
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - global preference
   * - 3:2
     - path preference
   * - 5:4
     - call preference
   * - 7:6
     - hysteresis: the kind last found right (0 none, 1 global, 2 path, 3 call)

Prediction
~~~~~~~~~~

For each kind, the provider is the hitting table of that kind with the longest history, and the kind's target is the provider's target. When no kind has a provider, the base table's target is predicted if it hits, and otherwise the request misses. When one kind has a provider, its target is predicted. When several have, the chooser entry decides: the kind with the largest preference wins. On a tie, the kind named by the hysteresis field wins if it is among the tied kinds, and otherwise the first of global, path and call. A chooser read that collided reads as the entry 0.

``pred_hit`` is 1 when a target is predicted. ``pred_target`` is the predicted target, or 0 on a miss. When ``pred_valid`` is 0, ``pred_hit``, ``pred_target`` and ``pred_tag`` are 0 as well.

Records and tags
----------------

Eight records follow the predictions in flight. A request is given the lowest-numbered free tag when it is accepted, and ``fetch_req_ready`` is high only when a tag is free. The record's age is the order of allocation. When the request leaves S4 its record receives everything that the update needs: for each tagged table the index, the tag, the hit and collision flags and the confidence and useful counts read; the target of each kind's provider; the base table's hit and collision flags, confidence and target; the chooser entry read and its collision flag; and which source gave the prediction (none, base, global, path or call). ``pred_tag`` returns the tag.

A record ends in one of three ways:

- A resolve of its tag, accepted by ``res_valid`` and ``res_ready``. The tag is free again at that edge.
- A kill of an older tag, or a mispredict of an older tag. The tag is free at the edge that ends U2 of that resolve.
- A squash, if its request is still in the prediction pipeline when an older mispredict or kill reaches U2.

A resolve carries ``res_mispredict``, ``res_kill`` and ``res_train``. With ``res_kill``, the record and every younger one are freed, the tag's checkpoint is restored if it has been written since the tag was allocated, and no table is written. With ``res_mispredict`` (and no kill), the same happens and the tables are trained as below. Otherwise the tables alone are trained. Training happens only when ``res_train`` is 1, ``CTRL.ENABLE`` is 1 in the core's copy during U1, and the record is not marked flushed. The kind disables of U1 also apply to allocation. Every mispredict or kill that is not cancelled squashes the prediction pipeline, whether or not the checkpoint was written. Every block that can mispredict, conditional branches included, must hold a tag, so that its history can be restored. The fetch unit sets ``res_train`` only for blocks that end in an indirect branch, so that other blocks free their records without training the tables.

A resolve is cancelled, with no table write, restore, squash or free of younger records, when its tag was free just before the edge that accepted it and no request was given that tag at that edge, or when it is accepted in U1 or U2 of a mispredict or kill (itself not cancelled) of an older record. ``fetch_req_ready`` is low in U1 and U2 of every mispredict and kill, so no tag is allocated while such a resolve can still be cancelled, and the ages of the records involved stay known.

Update
------

The update reads the record in U1 and writes the tables in U2. ``t`` is ``res_target``. A provider is right when its target equals t, and the prediction is right when a target was predicted and equals t. The rules below apply to a resolve that trains.

Providers. For each kind with a provider, the provider's row is updated: if right, its confidence is incremented (saturating at 3). If wrong and its confidence is above 0, the confidence is decremented. If wrong at confidence 0, its target is replaced by t, with the tag unchanged and the parity recomputed. If the prediction came from a tagged table, that table's useful count is incremented when the prediction is right and decremented when it is wrong (saturating at 3 and 0).

Base. If the base table hit, its row follows the same confidence rule, target replacement at confidence 0 included. If it missed and its read did not collide, the row is written with the tag of ``res_pc``, target t, confidence 0 and useful 0.

Allocation. When the prediction was wrong or missing, each kind that is enabled allocates one new entry. The candidates of a kind are its tables with a longer history than its provider (all its tables when it has none) whose read did not collide. If no candidate has a useful count of 0, the useful count of every candidate is decremented. Otherwise, of the candidates with a useful count of 0 in order of history length, the first is taken, or the second when there are at least two and bit k of the LFSR is 1 (k = 0 global, 1 path, 2 call). The new row holds the record's tag for that table, target t, confidence 0 and useful 0. Allocation reads the LFSR as it is in U1, and the LFSR steps once at the end of every U1 of a training resolve whose prediction was wrong or missing, even when no kind is enabled or no candidate exists.

Chooser. When at least two kinds have providers and their targets are not all equal, and the chooser read did not collide, each such kind's preference is incremented if its provider is right and decremented if wrong (saturating). The hysteresis field then names the predicting kind if it was right, else the first right kind of global, path and call, and is otherwise unchanged. The chooser write masks only the 2-bit fields that change, so two updates of different fields of one entry never undo each other.

Base and chooser rows are addressed from ``res_pc``, which must equal the PC of the request. Tagged rows are addressed from the record.

Writes. A row is written only when one of its fields changes. Each write sets the mask of the fields it changes, in three groups: bits 63 to 4 (parity, tag and target, always together), bits 3 to 2 and bits 1 to 0. A new entry always writes bits 63 to 4 and the counters that differ from the values read. A counter update therefore never writes the parity bit. A table is written at most once for each resolve, because a table is either a provider or a candidate. When an error injection is armed, the first write of a cycle that includes bits 63 to 4, in table order with the base table last, has its parity bit inverted, and the injection is disarmed. An injection is armed from the cycle after the core loads the word, and goes to the first such write whose U1 lies in that cycle or later. Walk writes never carry an injection.

The LFSR has 16 bits, is shifted right, and XORs 16'hB400 into the shifted value when the bit shifted out is 1 (polynomial x^16 + x^14 + x^13 + x^11 + 1). Its reset value is 16'hACE1.

Pipeline
--------

Cycle numbers count from the cycle in which a request is accepted (``fetch_req_valid`` and ``fetch_req_ready`` high and ``fetch_stall`` low).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered at the end (register prefix)
   * - S0
     - Port input
     - PC, valid, allocated tag (``s0_``)
   * - S1
     - Hashes of all tables, macro read address and ``ren_in``, collision compare
     - Tags, chooser entry select, collision flags, CTRL bits (``s1_``)
   * - S2
     - Macro read data, first levels of tag compare and parity
     - Partial compares and parity terms of each table, and the rows (``s2_``)
   * - S3
     - Hit, longest match of each kind, chooser entry decode
     - Per-kind target and hit, chooser choice (``s3_``)
   * - S4
     - Three-way choice and base fallback, record write
     - ``pred_valid``, ``pred_hit``, ``pred_target``, ``pred_tag`` (``s4_``)

The prediction appears five cycles after acceptance. A request takes the history that is in the history registers during the cycle in which it leaves S1, and the CTRL bits of that cycle.

``fetch_stall`` holds every register of S0 to S4 and keeps ``ren_in`` low, so that the macros keep the rows of the request in S2. A squash or a core reset still clears the valid bits of a stalled pipeline, because every stage clock gate is enabled by not-stall, or reset, or squash.

The update pipeline runs beside it. A resolve accepted in U0 is held in the port registers (``u0_``) and reads its record in U1. Write commands are registered at the end of U1 (``u1_``) and reach the macro pins in U2. A mispredict or kill restores the history at the end of U2, and squashes every request in S1 to S4 and every younger record.

An outcome report accepted in cycle r is held in the port registers during r + 1 and applied to the history at the end of r + 1. Its checkpoint, if any, is written at that edge.

Same-row collisions
~~~~~~~~~~~~~~~~~~~

A read and a write of the same row of one macro at one edge give an undefined read. The read address computed in S1 is compared with the write address held for U2 in the same cycle, or with the row being walked, and a match marks that table's read as collided. A collided read is a miss for a tagged or base table, and the entry 0 for the chooser. Forwarding is not possible, because the write is masked and the rest of the row is undefined. Because a row is written only when it changes, a branch whose counters have saturated causes no writes. A collided read is also neither trained nor allocated into by its resolve.

Initialization and flush
------------------------

After a core reset, and on a flush, the update unit writes 0 to every row of every macro, one row of all macros in each of 128 cycles. After a core reset the walk writes row r in the (r+1)-th cycle in which the synchronized reset is deasserted. During the walk ``fetch_req_ready``, ``fetch_hist_ready`` and ``res_ready`` are low, and ``STATUS.BUSY`` reads 1.

A flush starts at the edge that ends the cycle in which the core loads a command word with FLUSH set. Every live record, and every request accepted up to that edge, is marked flushed, and so is every resolve accepted in the load cycle or the cycle before it: none of them writes a table. The walk writes row r in the (r+1)-th cycle after that edge. A flush during a walk starts the walk again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Domain
   * - ``clk``
     - ``clk``
     - 850 MHz (1.176 ns)
     - everything but the APB registers
   * - ``pclk``
     - ``apb_pclk``
     - 100 MHz
     - APB registers, asynchronous to ``clk``

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released through two-flop reset synchronizers in their own domain. In the ``shift`` mode (``scan_mode`` high) the synchronizers are bypassed. Every other flip-flop resets synchronously from its domain's synchronized reset, except the two flops of the core's request synchronizer (Register crossing). Every ready output is gated by its domain's synchronized reset, which asserts asynchronously, so no transfer completes at the edge at which a reset takes hold.

A core reset alone clears histories, checkpoints, records, the pipeline, the LFSR and the parity count, and starts the initialization walk. The APB registers keep their values, and the core reloads its copy of CTRL from them before ``fetch_req_ready`` rises. An APB reset alone returns the registers to their reset values, and the core's copy follows as after a write. A reset of either domain alone never starts a flush.

Register crossing
~~~~~~~~~~~~~~~~~

CTRL and the two commands (flush and error injection) cross to ``clk`` together as one held word: four CTRL bits, FLUSH and INJECT. The ``pclk`` side holds the word and raises a request. The ``clk`` side synchronizes the request in two flops, loads the whole word on its rising edge and returns the synchronized level as the acknowledge. The ``pclk`` side lowers the request when the synchronized acknowledge is high, and is idle again when it is low. A write of CTRL, of FLUSH with bit 0 set, or of ERRINJ with bit 0 set completes only when the handshake is idle, and starts one.

A core reset raises the core's reload request at its first ``clk`` edge, and the request stays up until the core loads a word after the reset has ended. It crosses to ``pclk`` through a synchronizer. The ``pclk`` side answers it, when idle and with no write to complete, with a handshake whose word holds the current CTRL and no command. After an APB reset the ``pclk`` side sends such a word unasked. The core reset does not clear the request's synchronizer on the ``clk`` side, so a handshake runs to its end while the core is held in reset, as long as ``clk`` runs. The core takes no word then, and the ``pclk`` side answers the standing reload request with one handshake after another until the reset ends, so ``STATUS.PENDING`` reads 1 for most of a held core reset. The core reset clears the edge-detect flop, so a synchronized request that is high when the reset ends loads its word at the first ``clk`` edge after it. The first word that the core loads after the reset is its reload. The core ignores FLUSH and INJECT in every word that it loads while a reload is pending, so that a handshake cut by a core reset cannot start a walk. A command whose write completes while the core is in reset or reloading is therefore dropped, and so is one whose word a core reset overtakes before the core has loaded it. A CTRL written then reaches the core with the reload. A dropped flush is harmless, because the reset walk has cleared the tables and nothing trains before the reload ends, but a dropped injection must be written again. A reload or unasked word starts only at an edge at which the handshake is idle and no write of CTRL or of a command is in its setup or access phase. A write that starts a handshake also settles a pending reload or unasked word, because every word carries the current CTRL.

``STATUS.BUSY`` and the parity count cross to ``pclk`` through two-flop synchronizers, the count in Gray code. A core reset clears the count in one step, so a read in the two ``pclk`` cycles after it can return a value that the count never held. The APB reset clears both synchronizers, so a read whose setup phase falls in the first two ``pclk`` cycles after an APB reset ends returns 0 in BUSY and PARITY_ERRORS. The core's load of a word is delayed by its two synchronizer flops and an edge-detect flop, so a new CTRL takes effect at the third ``clk`` edge after the ``pclk`` edge that raises the request. Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports are driven at 100 MHz from one tester clock, in phase, and ``scan_en`` and ``scan_mode`` are 1. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``itp_clock_gate``, with the test enable on ``scan_en``. Full scan uses eight chains whose lengths lie within 5% of each other, stitched by location at placement and again in clock-tree order once the trees are built. The scan ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The block is a rectangle of aspect 2:1 with its long edges facing north and south. Its size was derived from the synthesized netlist by flow/scripts/core_size.tcl, and is fixed since the RTL freeze (below). The script adds the area by which the scan swap will enlarge the flops, divides the total by the utilization of 56%, and takes the core height as the square root of half of that area, rounded up to a whole number of row pairs (0.54 um). The core width is twice the height. A margin of eight rows (2.16 um) is left on the north and south edges and twice that on the west and east edges, which keeps the die at the aspect of the core.

.. list-table:: Outline at eight tagged tables (run p03)
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 35,846 cells, 5,416.8 um2
   * - Area added by the scan twins
     - 9,815 flops, 715.5 um2
   * - Macros
     - 10, 2,809.0 um2
   * - Core area needed at 56%
     - 15,966.5 um2
   * - Core
     - 179.28 x 89.64 um (166 row pairs)
   * - Die
     - 187.92 x 93.96 um, core origin at (4.32, 2.16) um
   * - Utilization without taps
     - 55.64%
   * - Utilization at the floorplan
     - 56.22%

Because the height is rounded up, the estimate lands below 56%. The 3,300 tap cells (96.2 um2) then add 0.6 points, and the floorplan of p03 measures 56.22%, inside the one point that the floorplan check allows. Utilization is judged on the floorplan only, because placement adds buffers and repair cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that fixed the outline, with TAGGED_TABLES = 8. The frozen netlist (34,226 cells) at 56% gives a core of 177.12 x 88.56 um, from (4.32, 2.16) to (181.44, 90.72) um, and a die of 185.76 x 92.88 um, 17,253.4 um2 (0.0173 mm2). flow/config.mk sets CORE_AREA and DIE_AREA to these numbers, so they no longer follow synthesis. core_size.tcl still runs before each floorplan, prints the outline that 56% would give and the netlist's utilization of the fixed core, and stops the floorplan (FLW 201) when that utilization exceeds 59%. A later RTL change needs a reason from a report, a review or a failing test, and is entered in the run records with that reason.

Macro band
~~~~~~~~~~

The ten macros (8.36 x 33.6 um each) stand in one row across the middle of the core, from y = 30.24 to 63.84 um. The band is centred on the core and snapped to 2.16 um, the common pitch of the rows and the M4 tracks, so that the macro pins lie on their tracks. In p03 it sits 0.06 um from the core centre. An unmirrored macro has its signal pins on its west edge, and its supply pins are M4 stripes across its full width. Signals cross the band on M5 to M7 above the macros, which block M1 to M4.

The macros are grouped by history kind. In each group the two tables with the shortest histories face each other across a channel of 14 um, the west one mirrored (MY), so that both pin edges face the channel. The channel holds that pair's address drivers, tag compare, parity and write registers, and only hits, targets and counters leave it. A third table of a kind is placed on the west side of its group, also mirrored, with a strip of 10 um on its pin side for its own logic. A kind with a single table is laid out the same way.

.. list-table:: Macro row at eight tagged tables (run p03)
   :header-rows: 1

   * - Group
     - Macros from west to east
     - Width (um)
   * - Global direction (24, 160, 640 bits)
     - table 2 (MY), strip, table 0 (MY), channel, table 1 (R0)
     - 49.08
   * - Path (4, 8, 16 targets)
     - table 5 (MY), strip, table 3 (MY), channel, table 4 (R0)
     - 49.08
   * - Base and chooser
     - base (MY), channel, chooser (R0)
     - 30.72
   * - Call stack (4, 16 frames)
     - table 6 (MY), channel, table 7 (R0)
     - 30.72

The fixed width of the row is 10 x 8.36 + 4 x 14 + 2 x 10 = 159.60 um. The outer groups sit flush with the west and east edges of the core to leave no sliver of row outside them, and the three gaps between groups take the remaining 19.68 um (6.56 um each). The gaps carry north-south routing. flow/scripts/macro_place.tcl builds the row from the macros that it finds in the netlist, and stops with FLW 104 when a gap would fall below 5 um, that is when the fixed width exceeds the core width less 15 um. In p03 the row fits with 4.68 um to spare. The floorplan check confirms that each pair faces across its channel with the west macro mirrored.

Keep-outs and rows
~~~~~~~~~~~~~~~~~~

Each macro has a placement blockage that reaches 2.0 um beyond it to the west and east and 1.08 um (four rows) to the north and south. The rows are cut back by the same halo. A channel therefore keeps 10 um of row, a strip 6 um and a gap about 2.5 um. Tap cells are placed every 30 um along the rows in a checkerboard and at both ends of every row. The short rows beside the macros therefore get a tap at each end.

.. list-table:: Row area in p03
   :header-rows: 1

   * - Region
     - Row area (um2)
   * - North of the macro band
     - 4,856
   * - Inside the band (channels, strips and gaps)
     - 1,996
   * - South of the macro band
     - 4,904
   * - Total
     - 11,756

Cells and taps (6,225.5 um2 after the scan swap) take 53% of the row area.

No region is fenced. Timing-driven placement is expected to put the request and report port registers, the hash units, the history unit and the final select with the prediction registers in the north band. The resolve port registers, the records and the update unit belong in the south band, and their write paths run north into each channel. The APB unit sits near its pins at the west edge, and the scan port buffers at the east edge.

Pins
~~~~

Every port is placed by flow/scripts/pin_place.tcl on the edge that faces its neighbour, spread evenly over its span and snapped to the routing tracks. North and south pins are on M5, west and east pins on M4, each 0.192 um deep. The spans start 4 um from the die corners.

.. list-table:: Pin edges (run p03)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and span
     - Layer
     - Count
   * - Outcome report and request
     - ``fetch_hist_*``, ``fetch_req_*``, ``fetch_stall``
     - north, x = 4.4 to 92.6 um
     - M5
     - 106
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north, centre (x = 93.5 and 94.5 um)
     - M5
     - 2
   * - Prediction
     - ``pred_*``
     - north, x = 95.8 to 183.0 um
     - M5
     - 51
   * - Resolve
     - ``res_*``
     - south, x = 4.9 to 183.0 um
     - M5
     - 102
   * - APB
     - ``apb_*``
     - west, y = 4.5 to 89.4 um
     - M4
     - 79
   * - Scan
     - ``scan_*``
     - east, y = 6.4 to 87.6 um
     - M4
     - 18

The script fails (FLW 111) when a port matches no interface.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry supply only. Global routing holds back 25% of each layer for the detailed router.

Power grid
----------

The grid is built by flow/scripts/pdn.tcl. Every layer carries a VDD and a VSS strap in each pitch.

.. list-table:: Grid straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 
     - rows (0.27)
     - 
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 21.6
     - 5.4
   * - M7, one pair at each east and west core edge
     - vertical
     - 0.544
     - 0.544
     - 
     - 1.08 from each edge
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - 2.7
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8
     - 2.7
   * - M5 over each macro
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - 0.6

M1 and M2 are followpins on the row boundaries, joined to M5 by via stacks. M5 crosses M6 at every pitch (20 rows). M6 and M8 are both horizontal and never meet, and sparse M7 straps join them. The M7 straps take about 5% of the M7 tracks, which otherwise carry signals. The regular pitch leaves its last pair near x = 161 um, so one more pair stands 1.08 um inside each of the east and west core edges, over the outer macros of the band; the floorplan of runs r05 and r06 has 10 VDD and 10 VSS straps on M7. Over each macro the M5 straps are 2.16 um apart, which gives every M4 supply stripe of the macro about four crossings, and they continue into M6.

The via arrays that the grid generator builds by default break the V6 spacing rule and the wide-wire rules on V8 of the deck. The M6 to M7 connection is therefore made with a cut pitch of 0.078 um and the M8 to M9 connection with 0.114 um.

The M9 straps are the supply pins of the block (16 for VDD and 17 for VSS in run r06) and its feed points. The static drop must stay within 3% of the supply on each rail. Sign-off counts each macro at the internal and leakage power of its Liberty model (about 4.7 mW at 850 MHz in run r06, nearly all of it the four clock edges of each cycle) plus the 2.5 mW of the specification's assumption, about 7.2 mW in all. Both parts rest on the register file's typical-only model, so the drop is an estimate. Sign-off computes power and drop at the typical corner, where 3% of 0.70 V is 21 mV. Run r04, the first routed database, dropped 4.72% on VDD and 5.39% on VSS, over the limit, at the macro flush with the east edge of the core: the regular M7 pitch left its last pair about 11 to 20 um west of that macro, which M6 alone then fed. With an M7 pair over each edge of the macro band (table above), runs r05 and r06 drop 1.99% on VDD and 2.41% on VSS, worst at g_table[5]'s macro near the middle of the band. The grid without M7 straps that the plan first drew was estimated at about 9% in review, which is why the straps were added (R9 of the design review).

Clocks and timing budgets
-------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Mode
     - Clock
     - Port
     - Period (ps)
   * - ``func``
     - ``clk``
     - ``clk``
     - 1,176
   * - ``func``
     - ``pclk``
     - ``apb_pclk``
     - 10,000
   * - ``shift``
     - ``tester``
     - ``clk``
     - 10,000
   * - ``shift``
     - ``tester_pclk``
     - ``apb_pclk``
     - 10,000

In ``shift`` one tester clock drives both ports in phase. It is declared on each port with the same waveform, so the registers of both trees are timed against each other as one clock, while each port group counts its budget from the tree that clocks it. The ``pclk`` tree is about 280 ps shorter than the ``clk`` tree (run r04), and with one clock on both ports the ``apb_prdata`` outputs, budgeted from the mean of all registers, missed output hold by 158 ps.

The flow repairs timing against flow/constraints/flow.sdc, which reads func.sdc and lifts its case analysis of ``scan_mode``. The resizer leaves nets behind a constant alone, so under ``scan_mode`` = 0 the reset bypass, which is live in the test modes, kept a two-input gate driving 37 loads at 634 ps of slew (run r04). Sign-off reads func.sdc and shift.sdc as committed.

Setup is timed at the SS corner (0.63 V, 100 C) and hold at SS and FF (0.77 V). Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes. On-chip variation is 5% early and late on every cell and net. The register-file model has only a typical view and carries twice that derate (10%). Every figure that rests on that model is an estimate.

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean clock arrival at the registers of the block. Before the clock tree they are set against the ideal clock, and after it against the measured mean at every corner. Every input except ``fetch_stall`` goes first to a port register, and every output comes from a register, the ready outputs through their reset gate. Drivers are BUFx4_ASAP7_75t_R and loads 10 fF. The minimum delays are 0.

.. list-table:: Time left inside the block for each port path (func)
   :header-rows: 1

   * - Ports
     - Outside delay (ps)
     - Inside the block (ps)
     - Covers
   * - ``fetch_*`` inputs
     - 530
     - 1,176 - 530 - 35 = 611
     - port buffer, wire and setup of the port register
   * - ``fetch_stall``
     - 530
     - 611
     - wire, buffer tree and setup at the stage clock gates and ``ren_in``
   * - ``res_*`` inputs
     - 640
     - 1,176 - 640 - 35 = 501
     - wire and setup, and the fetch ready registers loaded from the resolve pins
   * - ``pred_*``, ``fetch_req_ready``, ``fetch_hist_ready``
     - 590
     - 1,176 - 590 - 35 = 551
     - clock to output, reset gate and wire to the north edge
   * - ``res_ready``
     - 640
     - 501
     - clock to output, reset gate and wire to the south edge
   * - ``apb_*``
     - 4,000
     - 10,000 - 4,000 - 35 = 5,965
     - register bus logic
   * - ``scan_in``, ``scan_out``
     - 588
     - 1,176 - 588 - 35 = 553
     - wire to the first or from the last flop of a chain
   * - every port in ``shift``, ``apb_*`` from ``tester_pclk`` and the rest from ``tester``
     - 4,000
     - 5,965
     - scan shift

A port register clocked after the mean gains its lateness on an input path and loses it on an output path, and one clocked before the mean does the reverse. Sign-off therefore holds the registers on port paths within 58.8 ps (5% of the period) of the mean at every corner. Because the minimum delays are 0, an input register clocked after the mean also needs its lateness, its hold time and 10 ps in the input path, which hold repair adds.

The scan ports carry nothing in ``func``. Half the core cycle on each side keeps their wires timed. ``rst_n`` and ``apb_presetn`` have no budget, because they are asynchronous.

Macro read and the stages after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gives a read delay of 218 ps from ``rclk`` and a setup and a hold of 50 ps on the address and enable pins. With the late derate of 10% the read takes 240 ps. S2 therefore starts 240 ps after the macro clock and has 1,176 - 240 - 35 = 901 ps, plus the time by which the macro clock runs early (below), for the wire to the channel, the partial compares, the parity terms and the setup of its registers. S3 and S4 begin at a register and have the full cycle less uncertainty. The worst setup slacks of S2, S3 and S4 must lie within 100 ps of each other after routing. At six tables the placement p02 gave 758.8, 506.6 and 415.9 ps (343 ps apart), and the RTL then moved work from S3 and S4 into S2. At eight tables, after routing and the ECO of run r06, they are 568.2, 565.1 and 492.7 ps (75.4 ps apart).

The macro clock pins are taken off the clock nets before the tree is built, because the tree builder would give them a tree of their own that runs well ahead of the registers. Each macro then gets its own buffer, fed from the register tree two levels above the leaf nearest to its pins (MACRO_CLOCK_LEVELS). The macros are clocked about one buffer ahead of their registers. S1 gives up that buffer delay to S2, and the address and enable pins gain it as hold margin.

Stall path
~~~~~~~~~~

``fetch_stall`` is the one input that is not registered first. It goes from its pin to the enables of the stage clock gates, to ``ren_in`` of every macro and to the accept logic, and must reach all of them in 611 ps less their setup. A clock gate is clocked earlier than the registers that it drives, and the time by which it runs ahead of the mean also comes out of this budget once the tree is built. At six tables the placement p02 left 282.0 ps of slack on this path with ideal clocks.

Crossings
~~~~~~~~~

Every crossing and raw reset is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (1,176 ps) and has no hold check.

.. list-table:: Bounded paths
   :header-rows: 1

   * - From
     - To
     - Why a bound is enough
   * - ``rst_n``
     - clear of the core reset synchronizer
     - asynchronous assertion, release through two flops
   * - ``apb_presetn``
     - clear of the APB reset synchronizer
     - asynchronous assertion, release through two flops
   * - ``pclk`` (handshake request)
     - first stage of ``u_apb.u_request_sync``
     - two-flop synchronizer
   * - held word ``u_apb.apb_word``
     - ``clk`` registers
     - the word is stable for at least two core cycles before the synchronized request loads it
   * - ``clk`` (acknowledge, reload request, busy, Gray-coded parity count)
     - first stages of their synchronizers in ``pclk``
     - two-flop synchronizers
   * - lockup latches ``scan_lockup_*``
     - next scan flop
     - scan data only, nothing in ``func``

In ``shift`` the tester holds ``rst_n`` and ``apb_presetn`` released, which shift.sdc states by case analysis, so the reset pins, joined straight to the ports by the bypass, have no recovery or removal check there. The paths from the ``pclk`` tree into the ``clk`` tree, the handshake request into its first synchronizer stage and the held word into the ``clk`` registers, keep the bound of ``func`` and have no hold check in ``shift``. Every endpoint of them is the functional input of a scan flop or the enable of a clock gate, and ``scan_en`` = 1 makes each of those cells ignore that input: the flop takes its scan input and the gate is open. scripts/check_shift_capture.tcl proves it on the netlist, endpoint by endpoint, from the logic value of each cell's scan enable under shift.sdc and from the cell's Liberty function evaluated for every input value. It finds the endpoints by walking the netlist forward from the held word through combinational cells whose pins the case analysis leaves free, up to the inputs of the registers, clock gates and macros clocked from ``clk``. Up to version 1.3 it took them from OpenSTA's timing paths, but OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and the netlist of version 1.4, synthesized from the patched RTL, puts the held word behind such a gate, so no path was found there (run k03). The walk also finds endpoints that the paths left out, 360 against 352 on version 1.0's database. With one tester clock these paths would otherwise miss hold by up to 230 ps across the 280 ps between the trees (run r04).

Clock tree
~~~~~~~~~~

The tree is built from BUFx12_ASAP7_75t_L buffers, with sinks clustered by twelve within 20 um. After the tree, flow/scripts/cts_finish.tcl hangs the macros on the register tree (above), reads the constraints again on the built tree, and measures the registers on port paths against the mean arrival. A leaf that holds a port register more than 35 ps after the mean at SS (PORT_ADVANCE_PS) is fed from one buffer higher up the tree, which leaves about 20 ps for the routed clock wires below the 58.8 ps that sign-off allows. The scan chains are then stitched again in the order of the tree (Scan, below), and timing is repaired with margins of 10 ps for setup and 5 ps for hold. Hold misses that extraction reveals after routing are left to the ECO, which times the routed database on sign-off's own view (ECO, below). Every clock net is routed on the default rule. With trunks at twice the default width and spacing, a wide trunk meeting a via or a default-width branch of its own net left shapes that are not rectangles on M4 and M5, which the kit forbids there, and the detailed router could not clear them (run r02: 1,782 rect-only violations on M4 and M5 after four passes); without the rule, run r04 routed clean.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset leaves the synchronizer's second flop (``u_core_reset.sync_second``), passes the scan-mode bypass (an OR2 and an AND2) and reaches the synchronous-reset gates of the core registers, about 2,800 gate inputs on five nets (the bypass outputs, an inverted copy and the reset merged with the checkpoint enable). Version 1.0 leaves that net to the placement's fanout repair, which buffers it as chains: on the worst path seven buffers in series (BUFx2 and BUFx3, fanouts of 13 to 24, slews up to 184 ps) stand before the register's D-side gate and take about 930 ps of the cycle. That passes at 850 MHz, with +49.2 ps on the worst reset path of run r06, but it is no planned high-fanout net, and it is a known weakness of version 1.0, which stays as released. Timed at 1.000 ns, 928 reset paths of run r06's routed database miss, by up to 126.8 ps. The 1.0 GHz grade builds the net as placed buffer trees (Speed grade 1.0 GHz, below).

Hold repair by class
~~~~~~~~~~~~~~~~~~~~

Every hold buffer is a BUFx2_ASAP7_75t_R, because the flow's dont-use list leaves no smaller buffer or delay cell. scripts/hold_classes.tcl counts them by the endpoint that each one serves, on the extracted parasitics of the routed database (the clock-tree database on placement parasitics):

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - r05, clock-tree stage (10 ps)
     - r05, routed
     - r06, clock-tree stage (5 ps)
     - r06, routed
   * - port paths
     - 777
     - 852
     - 691
     - 748
   * - functional flop inputs
     - 512
     - 667
     - 278
     - 357
   * - macro inputs
     - 378
     - 381
     - 271
     - 276
   * - scan inputs
     - 146
     - 173
     - 33
     - 41
   * - total
     - 1,813
     - 2,073
     - 1,273
     - 1,422

The ECO then added 151 buffers in run r05, on the flow's stale view, and 13 in run r06. The script counts the resizer's buffers (``hold<N>``, the ECO's own resizer pass included) apart from those that the ECO puts in front of an endpoint still short after that pass (``eco_hold_<N>``). Of run r06's 13, twelve came from the resizer, on data inputs in ``u_records``, and one from the ECO's own round, on ``res_kill``.

Port paths take the most, and nearly all of them lie on four 46-bit buses that run from the port straight into a register with no logic between (``fetch_req_pc``, ``fetch_hist_target``, ``res_pc`` and ``res_target``, 148 to 177 buffers each at the clock-tree stage of run r06). Each such input launches at the early arrival of the register that the budget counts from, with no common clock path credited, while its register captures at its late arrival. At FF the two differ by about 10% of the 182 ps insertion delay before any lateness of the register, and the input also needs the 10 ps hold uncertainty and the flop's hold time, so each bit takes three to four buffers. That follows from the port budgets (minimum delay 0 from the mean arrival) and the 5% derates, and stays. The functional flop inputs are short paths between registers on different leaves. The macro inputs follow from the register file model's 50 ps hold on its write data, address and enables. The scan inputs fell furthest with the margin, from 146 to 33, because almost every scan link needs only a few ps.


Speed grade 1.0 GHz
-------------------

The 1.0 GHz grade is the frozen RTL (``TAGGED_TABLES`` = 8, ten macros) built for ``clk`` at 1.000 ns in the outline, pin edges and pin order of version 1.0, so that it drops into the same slot. Everything in this document holds for it except the core period and the figures derived from it. Its sign-off configuration is signoff/jubbah_itp_1000.toml with the limits in signoff/jubbah_itp_1000.limits.toml, its design file design_1000.json (the sources and testbench of design.json, with ``clk`` at 1.000 ns, at which the testbench reads the traces made for that period, tests/cases/1000ps/), and its constraints and flow settings lie in flow/grade_1000/. ``make GRADE=1000 <target>`` builds it in build/synth_1000 and build/flow_1000, and ``make signoff-1000`` runs its sign-off. Version 1.0 keeps its own files and rebuilds unchanged.

Synthesis maps for the grade's period (ABC's delay target of 1,000 ps). The netlist is byte-identical to 1.0's (34,226 cells), because the mapping script already maps for delay.

Budgets and exceptions
~~~~~~~~~~~~~~~~~~~~~~

The port budgets of 1.0 are scaled with the period and rounded up. The minimum delays, drivers and loads are those of 1.0.

.. list-table:: Port budgets of the grade (func)
   :header-rows: 1

   * - Ports
     - Outside delay at 850 MHz (ps)
     - Outside delay at 1.0 GHz (ps)
     - Inside the block at 1.0 GHz (ps)
   * - ``fetch_*`` inputs, ``fetch_stall``
     - 530
     - 451
     - 1,000 - 451 - 35 = 514
   * - ``res_*`` inputs
     - 640
     - 545
     - 420
   * - ``pred_*``, ``fetch_req_ready``, ``fetch_hist_ready``
     - 590
     - 502
     - 463
   * - ``res_ready``
     - 640
     - 545
     - 420
   * - ``apb_*``
     - 4,000
     - 4,000
     - 5,965
   * - ``scan_in``, ``scan_out``
     - 588
     - 500
     - 465
   * - every port in ``shift``
     - 4,000
     - 4,000
     - 5,965

The grade's func.sdc and shift.sdc hold the same exceptions as 1.0's, for the same reasons (Crossings, above). Each bound of one core cycle becomes 1,000 ps: ``rst_n`` and ``apb_presetn`` into their synchronizers, the request from ``pclk``, the held word, the four synchronizers back to ``pclk`` and the lockup latches, and in ``shift`` the request and the held word. Sign-off holds the registers on port paths within 50 ps (5% of the period) of the mean arrival, against 58.8 ps in 1.0 (Port registers, below).

Endpoint classes
~~~~~~~~~~~~~~~~

Timed at 1.000 ns with the grade's func.sdc, run r06's routed database misses setup on 970 endpoints at SS. scripts/endpoint_classes.tcl sorts them by startpoint:

.. list-table:: Setup misses at 1.000 ns on run r06's routed database, SS, by startpoint
   :header-rows: 1

   * - Class
     - Startpoints
     - Endpoints missing
     - Worst slack (ps)
   * - core reset
     - ``u_core_reset.sync_second``
     - 928
     - -126.8
   * - update target
     - ``u_update.u0_target``
     - 17
     - -149.4
   * - resolve tag
     - ``res_tag`` inputs
     - 19
     - -23.0
   * - stall
     - ``fetch_stall``
     - 4
     - -43.6
   * - report tag
     - ``fetch_hist_tag`` inputs
     - 2
     - -67.4
   * - held APB word
     - ``u_apb.apb_word``
     - 0
     - +67.6

The core reset passes its synchronizer's second flop, the scan-mode bypass and, in 1.0, the placement's buffer chains (Reset distribution, above). The update target's worst path runs from ``u_update.u0_target[12]`` through 25 cells to ``u_update.u1_write_parity[7]``, behind a fanout-17 and a fanout-16 buffer in series. The resolve tag reaches the read selects of the records, the stall the enables of the stage clock gates, and the report tag ``u_records.report_ready``. The held APB word, bounded to one core cycle, passes with 67.6 ps to spare and needs nothing.

Only the reset is changed by design. The other classes are single paths that lose what the shorter period takes from them, and the flow's timing repair at the grade's period (sizing, a threshold voltage swap to SLVT and buffering) closes them. The clock tree keeps 1.0's recipe.

Reset trees
~~~~~~~~~~~

In the grade, flow/scripts/reset_tree.tcl builds the core reset as placed buffer trees, right after global placement. It follows the reset from ``u_core_reset.sync_second`` through the bypass gates to every net that carries it to more than 24 loads. There are five: the outputs of the OR2 and the AND2 of the bypass, an inverted copy and the reset merged with the checkpoint write enable (a NOR2), and a second inverted copy. Each net's buffers are removed and its loads are clustered by location, at most 16 to a cluster and, at the leaves, within 20 um. A buffer is placed at the centroid of each cluster, sized for about 4 fF of load per unit of drive (LVT), and the levels above are built the same way until one buffer remains. The source gates are sized up for their new load. A tree gives all its loads the same delay, so the few loads whose path leads to a ready output, whose budget leaves less of the cycle, are moved up to the tree's source net. The nets are marked dont_touch, so that the placement's fanout repair does not turn them back into chains, and the marks are cleared before the clock-tree stage, where the resizer may size the buffers.

In run g02 the trees were as follows (FLW-0950 and FLW-0951 of the placement log). The hook took down 158 placement buffers and put in 221.

.. list-table:: Reset trees of run g02
   :header-rows: 1

   * - Source gate
     - Loads
     - Buffers by level, leaves first
     - Largest fanout
   * - OR2 of the bypass
     - 35
     - 9, 1
     - 11
   * - AND2 of the bypass (sized to AND2x6)
     - 1,420
     - 95, 6, 1
     - 16
   * - inverter (sized to INVx2)
     - 338
     - 33, 3, 1
     - 16
   * - NOR2 with the checkpoint enable (sized to NOR2x2)
     - 974
     - 61, 4, 1
     - 16
   * - second inverter
     - 50
     - 5, 1
     - 13

Tried on the grade's global placement in a session of its own, followed by the placement's fanout repair and detailed placement as the flow runs them, the hook took the worst reset path to a register from 912.6 ps of arrival, through eight buffers in series, to 370.9 ps through three tree levels (placement parasitics, ideal clocks).

Port registers
~~~~~~~~~~~~~~

The registers on port paths must lie within 50 ps of the mean clock arrival at every corner, and SS binds. With 1.0's rule of moving a leaf up the tree when one of its port registers is more than 35 ps late at the clock-tree stage, run g02 left ``u_records.record_ckpt[1]`` 34.2 ps late at the tree and 51.3 ps late after routing, and failed sign-off's clocks check. The grade therefore moves a leaf from 25 ps (flow/grade_1000/cts_prepare.tcl). In the release run of version 1.1 that moved 24 leaves, and because the moved leaf buffers load the nets above them, the worst port register was still 37.1 ps late at the tree.

The lateness is therefore also measured where it is final. Before the grade's ECO, flow/scripts/eco_port_clock.tcl times the routed database at SS on its extracted parasitics, and every port register more than 45 ps late (ECO_PORT_LIMIT_PS) has the buffer of its leaf swapped to the SLVT cell of the same size, then the buffer above it, for up to three levels. The SLVT and LVT cells share footprint and pins, so no wire changes. The ECO then repairs whatever the swap disturbs. On run g02's routed database two leaf buffers were swapped, and sign-off's port skew went from 51.3 to 44.0 ps with setup and hold unchanged. In the release run one leaf buffer was swapped, which took the worst port register from 45.7 to 44.7 ps, and sign-off measured 44.7 ps.

Results
~~~~~~~

Three runs built the grade, each judged by sign-off. Run g01 used 1.0's flow unchanged (runs/g01-grade-baseline.rst). Run g02 added the reset trees (runs/g02-grade-reset-trees.rst). The release run of version 1.1 added the earlier leaf moves and the port-clock step (runs/release-1.1.rst).

.. list-table:: The grade's runs (sign-off on the ECO variant)
   :header-rows: 1

   * - Figure
     - g01
     - g02
     - Release 1.1
   * - setup at SS
     - +12.6 ps
     - +17.4 ps
     - +27.9 ps
   * - hold at FF
     - +2.2 ps
     - +2.1 ps
     - +2.1 ps
   * - port registers from the mean at SS (limit 50 ps)
     - 49.1 ps
     - 51.3 ps
     - 44.7 ps
   * - worst core reset path
     - +29.4 ps
     - +94.0 ps
     - +102.8 ps
   * - worst update target path
     - +23.6 ps
     - +17.4 ps
     - +56.3 ps
   * - worst resolve tag path
     - +12.6 ps
     - +24.7 ps
     - +27.9 ps
   * - worst stall path
     - +42.6 ps
     - +41.7 ps
     - +43.0 ps
   * - worst report tag path
     - +30.7 ps
     - +52.5 ps
     - +45.3 ps
   * - placed cells
     - 37,567
     - 37,511
     - 37,615

In the release run every class passes, the resolve tag holds the block's worst setup path, and the SLVT share is 0.64% (240 cells, the repairs' swaps and one clock buffer). Sign-off passed every check that does not need the testbench, which then ran only at 1.176 ns. Once the testbench ran at any period on traces of its own (tests/cases/1000ps/), the full sign-off run on the same database gave SIGNOFF PASS, with the testbench, gate-level runs, coverage, mutants, power, IR drop and both bench-rate goals measured at 1.000 ns (runs/t01-testbench-both-periods.rst). doc/integration.rst gives the grade's measured power and IR drop.

At eight threads the grade's global-route step does not write the same 5_1_grt.odb twice from one clock-tree database, and every later database differs with it (run g03). The step's timing repair swaps cells to SLVT, and the access points added for the swapped cells are numbered in another order on each run. The access points themselves, the guides, the written SDC, the reports and the DEF and Verilog written from the database repeat exactly, as do the sign-off figures and the GDS geometry (runs/release-1.2.rst). Builds of the grade are therefore compared through those outputs and not through the .odb bytes. Version 1.0 repeats byte for byte through every stage.

Scan
----

Full scan uses eight chains. After the floorplan, flow/scripts/scan_swap.tcl replaces every DFFHQN flop by the SDFH flop of the same drive and flavour, connects its scan enable to ``scan_en`` and moves the test enable of every inferred clock gate from its tie cell to ``scan_en``. Until the chains are stitched, each scan input loops back to the flop's own output, to avoid a tie net with thousands of loads during global placement. The reset synchronizer flops (DFFASRHQN) have no scan twin and stay out of the chains. In ``shift`` (``scan_mode`` high) their outputs are bypassed and the resets come straight from the pins.

The chains are stitched after global placement by flow/scripts/scan_stitch.tcl. The scan flops are sorted from west to east and cut into eight slices of equal count. The chain lengths therefore differ by one flop at most, well inside the 5% that the specification allows. The script stops (FLW 917) if they differ by more. Within a slice the flops are walked in bands 2 um high, in alternating directions, so that neighbours in the chain are neighbours on the die. Each chain begins and ends at a port buffer (BUFx2_ASAP7_75t_L) placed at its pin, and the order is written to scan_chains.txt beside the database. A synchronizer first stage is never the last flop before a lockup latch or ``scan_out``, because it may drive nothing but its second stage.

The ``pclk`` flops of a slice are gathered into one run, inserted after the ``clk`` flop nearest to them. Every chain thus starts and ends on ``clk``, like its ports. At each change of clock tree a lockup latch (DLLx1_ASAP7_75t_L) is inserted, clocked by the launching flop's clock and open while that clock is low. It holds the bit across the skew between the two trees. In ``shift`` both clock ports are driven from one tester clock in phase. At eight tables the floorplan counts 9,815 flops with a scan twin, about 1,227 for each chain.

Stitched by location alone, most neighbours in a chain sit on different leaves of the clock tree. The skew between leaves and the on-chip variation of their unshared branches made nearly every scan input miss hold at FF: on the p04 netlist 9,824 endpoints failed and hold repair took 8,761 buffers (run c01). Once the trees are built, flow/scripts/scan_restitch.tcl therefore stitches the chains again. It walks each tree depth first from its port, taking at every net the load nearest to the last flop taken, so the flops of one leaf follow each other and the next leaf is mostly a sibling under the same buffer. The ``clk`` walk is cut into eight chains of equal count. The ``pclk`` walk stays one run between two lockup latches, in the chain that holds the ``clk`` flop nearest to it, and that chain takes as many fewer ``clk`` flops. The port buffers, the rule on synchronizer first stages and the 5% balance (FLW 930) are as before. The order of placement is kept as scan_chains_place.txt and the new one replaces scan_chains.txt. In run r02, on the same placed netlist, the new order left 610 failing endpoints and 1,207 hold buffers.

ECO
---

After the GDS, flow/scripts/eco.tcl reads the routed database with its extracted parasitics at both corners, then the committed flow.sdc, then the parasitics again. Every port budget counts from the register nearest the mean clock arrival, which the SDC chooses as it is read, so reading it after the parasitics puts the ECO's port paths where sign-off puts them. Up to run r05 the ECO and the final report read the SDC written at the clock-tree stage, whose register had been chosen on placement parasitics, and their port hold differed from sign-off's by up to 9.6 ps at SS (runs/r05-timing-correlation.rst). The final report now times each corner in a session of its own, as sign-off does, and agrees with it to 0.0 ps on the worst ten endpoints of every corner in ``func``. If setup, hold, slew, capacitance or fanout misses remain, the ECO repairs them with the resizer (design rules first, then setup and hold to a margin of 2 ps and the distance of the budgets' register from the mean, 2.1 ps in all in run r06). The 2 ps cover the one difference left between its view and sign-off's: with both corners loaded, the SDC counts the port budgets from one register for both corners, whose early arrival differed from that of sign-off's register by 1.2 ps at SS in run r05 and 1.3 ps at FF in run r06. A database passes on unchanged only when its slack in the ECO's view is at least the margin. The resizer leaves estimated parasitics on nets that it tried and left unchanged, which hid a hold miss of 2.5 ps on ``res_kill`` in run r06, so the ECO then reads the parasitics again and puts one hold buffer in front of every endpoint still short of the margin, for up to four rounds. It legalizes the new and resized cells with every other cell locked, strips the wires of each net on a changed cell and routes those nets globally again. The detailed route then runs in a session of its own (flow/scripts/eco_route.tcl). On a routed block the router can stop with DRT-1231, a pin without an access point, on a net that the ECO did not touch; in run r05 it did so on the SE pin of an unchanged scan flop with no new cell within 2 um. The Makefile then runs the route again in a new session with that pin's net stripped of its wires too, up to six rounds, and the stage fails if the router leaves any violation. The ECO variant (RESULTS/eco) is the hand-off design. With no misses, the routed database is passed on unchanged.

Version 1.3: allocation off
---------------------------

Version 1.3 adds ``CTRL.ALLOC_OFF`` (bit 4, doc/interface.rst) as a functional ECO on the hand-off database of 1.0. The bit stops every new entry, so the tables keep their contents while prediction and the training of existing entries go on. The 1.0 RTL, model, generator, testbench, traces, constraints and synthesis script stay as released, so that ``make`` rebuilds the 1.0 database byte for byte, and the 1.0 GHz grade is not changed.

RTL
~~~

The change is eco/rtl.patch. ``make eco1-src`` applies the patches in eco/ (without fuzz) to copies of the RTL, the model and the generator in build/eco1/src, and ``make synth-eco1`` runs the 1.0 synthesis script on the patched RTL (build/synth_eco1). Every register of 1.0 keeps its name and bit position, and the bit takes four new registers.

.. list-table:: Registers of ALLOC_OFF
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loads
   * - ``u_apb.apb_ctrl[4]``
     - ``pclk``
     - 0
     - ``apb_pwdata[4]`` on a write of CTRL
   * - ``u_apb.apb_word[6]``
     - ``pclk``
     - 0
     - ``apb_pwdata[4]`` on a write of CTRL, ``apb_ctrl[4]`` on every other handshake and on a reload
   * - ``u_apb.core_ctrl[4]``
     - ``clk``
     - 0
     - ``apb_word[6]`` with the rest of the word
   * - ``u_apb.apb_read_data[4]``
     - ``pclk``
     - 0
     - ``apb_ctrl[4]`` on a read of CTRL

The held word becomes {ALLOC_OFF, INJECT, FLUSH, CTRL[3:0]}, so its crossing and its exception in func.sdc (``u_apb.apb_word*``) cover the new bit unchanged. In the update unit, ALLOC_OFF is ORed into the three kind disables where allocation takes them (``kind_allocate``), and the base table's miss term gains ``~ctrl[4]``. The prediction side and ``prediction_right`` keep the kind disables of 1.0. The worst setup path of 1.0 runs from ``u_update.u0_target`` through ``prediction_right`` and the allocation choice into ``u_update.u1_write_*`` (+26.6 ps at SS in run r06), and the change adds no cell to it: the new gates sit on the register outputs of ``core_ctrl``, which have the whole cycle.

Layout
~~~~~~

flow/scripts/eco1.tcl makes the same change on the 1.0 hand-off database (RESULTS/eco/6_final.odb), by query and by the patch's rule, and writes the variant eco1.

1. Each new register is a twin of bit 3 of its word, of the same scan flop, placed beside it. It is clocked from the leaf of its own tree whose buffer is nearest, and takes the scan enable of its twin.
2. The fan-in of each bit-3 register is walked back to registers and ports. Every cell that depends on bit 3 (the register's output or ``apb_pwdata[3]``) is copied with the bit-4 nets, and the rest of the cone is shared. Repair buffers in the cone are not copied, port buffers are. For CTRL, the held word, the core's copy and the read data this copies 11 cells, among them the input buffer of ``apb_pwdata[4]``.
3. ``apb_prdata[4]`` leaves its tie cell, which is removed, and is driven by a copy of the output buffer of ``apb_prdata[3]``.
4. Each new register follows its twin in the twin's scan chain, so no chain changes clock tree and no lockup latch is added. Chain 1 grows by three flops and chain 0 by one (1,232 against 1,227, within 0.5%), and scan_chains.txt is written again.
5. The loads of ``core_ctrl[3:1]``, followed through buffers and inverters, are sorted by the registers that they reach. A load that reaches the update unit alone moves to a new gate: an AND2 of the inverted output with the inverted output of ``core_ctrl[4]``, or an OR2 of the true value with the true value of ``core_ctrl[4]`` where an inverter gave it. Loads that reach the tables' read enables stay. A load that reaches both stops the script. This gives five gates (two for ``core_ctrl[1]``).
6. The net that joins the stored collision bits of all eight records (``read_base_collision``) has no use but the base table's miss term. An OR2 with ``core_ctrl[4]`` is put in front of its loads, which removes the miss write and leaves the base table's training on a hit as it was.
7. Fill cells are removed and the new cells are legalized with every start cell locked and marked don't-touch. Repair (design rules, then setup and hold to 2 ps) may therefore only size and buffer the new cells. Every net whose pins changed loses its wires and is routed globally again, and the detailed route and the fill run in flow/scripts/eco_route.tcl, in rounds as for the 1.0 ECO. The flow's final report and GDS steps then extract and stream the variant.

``make eco1`` runs the stage on the database of ``make eco``. ``make VARIANT=eco1 views`` writes the hand-off views of 1.3 into build/views_eco1, and ``make VARIANT=eco1 checks`` runs the project's checks on it.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

design_eco1.json names the patched RTL, the testbench of 1.0 and the traces of tests/cases/eco1/1176ps, which the patched generator writes (``make cases-eco1``; ``make cases-eco1-check`` writes them again and compares). They are the eleven runs of 1.0 written again, because the ``apb`` run writes CTRL bit 4, and the run ``alloc_off`` for the new bit. The 1.0 traces serve the 1.0 configuration only.

The sign-off configuration is signoff/jubbah_itp_eco1.toml, which includes signoff/jubbah_itp_eco1.limits.toml (the limits of 1.0). Its synthesized netlist is build/synth_eco1, so equiv and rtl compare the ECO database with the patched RTL. Its ``[frozen]`` table starts from the 1.0 hand-off database and keeps ports, pin shapes, pin order, outline, placement and the clock tree, except for the four new registers, which are new sinks of the trees, and the removed tie cell. ``apb_pwdata[4]`` and ``apb_prdata[4]`` leave the allowed unread inputs and constant outputs. The ECO's own targets are goals: no cell moved, at most the tie cell removed, 21 to 35 cells added and at most 100 nets rerouted (the patch's 21 cells and 48 changed nets with room for repair and for neighbours that the router moves, set before the first layout run), and setup slack at SS of at least 0. The worst setup path at SS ends on ``u_update.u1_write_*``, so that goal also bounds the allocation write registers.

Version 1.4: compact derivative
-------------------------------

Version 1.4 is the function of version 1.3 (the frozen RTL with eco/rtl.patch, design_eco1.json and its traces) laid out afresh from synthesis in a smaller outline, at 850 MHz and with every limit of 1.0 except the die area. The RTL, testbench, traces, model, generator, SDC files, synthesis script and the patches of ECO 1 are those of 1.3 and stay locked, so the derivative changes only the floorplan, the power grid, the flow settings and its own sign-off configuration. Versions 1.0, 1.3 and the 1.0 GHz grade are built as before and do not change.

The derivative's netlist is ECO 1's (build/synth_eco1, 35,398 cells), and its flow settings lie in flow/compact/. ``make LAYOUT=compact <target>`` builds it in build/flow_compact, build/views_compact and build/checks_compact, and ``make signoff-compact`` runs its sign-off. Every figure of the floorplan that differs from 1.0 is one flow variable whose default in flow/config.mk is 1.0's value, and the clock-tree hook of the compact layout lies in flow/compact/, so 1.0 and the grade rebuild unchanged.

.. list-table:: Settings of the compact layout
   :header-rows: 1

   * - Variable
     - 1.0 and the grade
     - Version 1.4
   * - ``CORE_AREA`` (um)
     - 4.32 2.16 181.44 90.72
     - 4.32 2.16 169.56 84.78
   * - ``DIE_AREA`` (um)
     - 0 0 185.76 92.88
     - 0 0 173.88 86.94
   * - ``FLOORPLAN_UTILIZATION`` (%)
     - 56
     - 66
   * - ``MACRO_CHANNEL_WIDTH`` (um)
     - 14
     - 12
   * - ``MACRO_STRIP_WIDTH`` (um)
     - 10
     - 8
   * - ``MACRO_MIN_GAP`` (um)
     - 5
     - 5
   * - ``MACRO_BAND_SHIFT`` (pitches of 2.16 um)
     - 0
     - 0
   * - ``POST_CTS_TCL``
     - flow/scripts/cts_finish.tcl
     - flow/compact/cts_finish.tcl, which adds the stage balance (Closure, below)
   * - ``STAGE_BALANCE_SPREAD_PS``
     - not used
     - 60

Outline
~~~~~~~

Ninety-six copies set the cost of the block, and 1.0 leaves area unused: its core is 56% full at the floorplan and 59% after routing. The compact outline is fixed before the first floorplan as the largest 2:1 outline with 1.0's margins and whole row pairs whose die stays under 15,120 um2. At 153 row pairs the core is 82.62 um high and 165.24 um wide, and the die, with margins of 2.16 um north and south and 4.32 um east and west, is 173.88 x 86.94 um, 15,117.1 um2. One more row pair gives a die of 174.96 x 87.48 um, 15,305.5 um2. The compact die is 87.6% of 1.0's 17,253.4 um2, 2,136 um2 less per copy and 0.21 mm2 less on the chip. The limits hold the die area to 15,117.0 to 15,117.5 um2, and the floorplan check holds the die and the core to the configured outline and to an aspect of 2.

.. list-table:: Outline of version 1.4 (first floorplan, run k01)
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 35,398 cells, 5,369.8 um2
   * - Area added by the scan twins
     - 9,819 flops, 715.8 um2
   * - Macros
     - 10, 2,809.0 um2
   * - Core area needed at 66%
     - 13,476.6 um2
   * - Core
     - 165.24 x 82.62 um (153 row pairs), origin at (4.32, 2.16) um
   * - Die
     - 173.88 x 86.94 um, 15,117.1 um2
   * - Utilization without taps
     - 65.15%
   * - Utilization at the floorplan
     - 65.81%

The starting utilization of 56% belongs to 1.0's outline, where it is met and stays. In the compact outline the derivative's own target is 66%, fixed before its first floorplan: 1.0's netlist with scan twins and macros (8,781 um2) fills 64.3% of the core, the taps add about 0.6 points, and ECO 1's netlist adds nearly one point more. The floorplan check holds the derivative to 66% within one point, and core_size.tcl stops its floorplan (FLW 201) above 69%, as they hold 1.0 to 56% and stop it above 59%. Both read ``FLOORPLAN_UTILIZATION``, and so does check_targets.tcl through ``make checks``. At 66% core_size.tcl also derives exactly the fixed outline.

Macro band
~~~~~~~~~~

The ten macros keep 1.0's row across the middle of the core, with the same groups by history kind, the same pairs facing each other across their channels and the same mirroring, because that follows the data flow: fetch and the hashes north, resolve and update south, and each pair's compare in its channel. 1.0's channels of 14 um and strips of 10 um give the row a fixed width of 10 x 8.36 + 4 x 14 + 2 x 10 = 159.60 um, and 165.24 - 159.60 leaves 1.88 um for each of the three gaps, below the 5 um that macro_place.tcl requires (FLW 104). The compact row has channels of 12 um and strips of 8 um, a fixed width of 10 x 8.36 + 4 x 12 + 2 x 8 = 147.60 um and gaps of (165.24 - 147.60) / 3 = 5.88 um. Inside the 2.0 um halos a channel keeps 8 um of row (10 um in 1.0), a strip 4 um (6 um) and a gap 1.88 um (1.84 um in 1.0's frozen outline, whose gaps are 5.84 um).

macro_place.tcl and the floorplan check read the channel width, the strip width and the least gap from the flow configuration. The check counts a pair only when its channel is within 1 um of the configured width, and flags a mirrored macro that faces a neighbour across less than the strip width less 1 um.

The band is centred on the core and snapped to 2.16 um, the common pitch of the rows and the M4 tracks. The centred band would start at y = 26.67 um, and snapping puts it at 25.92 to 59.52 um, 0.75 um south of the core centre. With the halos of 1.08 um, and counting whole rows of 0.27 um only, that leaves 22.68 um of rows south of the band (84 rows, against 27.00 um in 1.0) and 24.03 um north of it (89 rows, against 25.65 um), because the north halo ends 0.12 um into a row that is then cut. ``MACRO_BAND_SHIFT`` moves the band north by whole pitches, which the floorplan check allows up to 2.16 um off the centre.

Rows and density
~~~~~~~~~~~~~~~~

.. list-table:: Row area by region (floorplans of 1.0 and of run k01, scripts by ``make band-density``)
   :header-rows: 1

   * - Region
     - 1.0 (um2)
     - Version 1.4 (um2)
     - Change
   * - North of the band
     - 4,620.0
     - 4,031.6
     - -12.7%
   * - Channels
     - 1,330.6
     - 1,063.1
     - -20.1%
   * - Strips
     - 397.7
     - 264.0
     - -33.6%
   * - Gaps
     - 179.0
     - 182.6
     - +2.0%
   * - South of the band
     - 4,843.8
     - 3,796.3
     - -21.6%
   * - Total
     - 11,371.2
     - 9,337.5
     - -17.9%

The cells and taps after the scan swap (about 6,180 um2) fill 66% of the compact rows at the floorplan, against 53% in 1.0, and repair and the clock tree add about four points more. The south band, which holds the resolve port registers, the records and the update unit, loses the most row, and the channel logic (address drivers, tag compare, parity and write registers of a pair) sits on a fifth less row than in 1.0. The density of the north band, the south band, the channels, the strips and the gaps is therefore read separately at the first placement (flow/scripts/band_density.tcl), with the layout picture, before anything is changed. The levers planned for a region that is too full are narrower halos on the macros' non-pin edges and moving the band north by one pitch.

Pins and grid
~~~~~~~~~~~~~

Pins keep their edges, layers and interface order. pin_place.tcl spreads them over spans taken from the die, so the spans follow the shorter edges by themselves: 159 north and 102 south pins on M5, 79 APB pins on M4 on the west edge and 18 scan pins on M4 on the east edge.

The grid keeps 1.0's layers, widths, pitches and offsets (Power grid, above). The regular M7 pitch of 21.6 um from 5.4 um puts eight pairs on the compact core, and the two edge pairs stand 1.08 um inside the core's west and east edges, over the outermost macros. Every point of a macro must lie within half an M7 pitch (10.8 um) of an M7 strap of each supply, because a wider rule would pass the grid of run r04, whose east macro lay 11 to 20 um from its last pair and dropped 5.39%. The floorplan check measures it (M7 reach), and the compact floorplan's farthest macro point is 10.80 um from a VSS strap. Total power stays near 87 mW (72 mW of it in the macros, an estimate), so the static drop is measured on the routed database rather than assumed.

Timing
~~~~~~

The clocks, port budgets, uncertainty and OCV are 1.0's, from the same func.sdc, shift.sdc and flow.sdc, and the targets are the same: setup at SS, hold at SS and FF, SLVT on at most 28% of the cells, eight chains within 5%, the S2 to S4 stages within 100 ps and register fanout of at most 24 after routing. Wires are about 6% shorter in each direction, while the denser rows and narrower channels work against that. The flow's stages, hooks, repair margins and clock tree settings are 1.0's.

Closure
~~~~~~~

The first placement (run k01) met setup with placement parasitics, and the density of the regions chose no lever: the channels were the fullest region (71.6%), the south band lay between the north band and the channels, and global routing found no overflow (run k02), so the band, the halos and the routing settings stayed as planned. The one change the layout needed was the stage balance. On the denser rows S2 and S4 left the tree 123 and 152 ps below S3, because their paths have so much slack that no repair looked at them. flow/compact/stage_balance.tcl therefore runs after 1.0's tree steps, holds the two stages by maximum delays to the slack of S3 less ``STAGE_BALANCE_SPREAD_PS`` (60 ps) for one setup repair, removes the maximum delays, and repairs hold only where it misses. Run k03 then routed clean and signed off.

.. list-table:: Version 1.4 in run k03 (sign-off and the project's checks)
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS
     - +29.4 ps
   * - hold at SS and FF
     - +0.5 ps (``scan_in[3]`` into chain 3) and +2.3 ps
   * - stage balance S2, S3, S4
     - 582.2, 609.0, 579.6 ps, a spread of 29.4 ps
   * - placed cells, utilization after the ECO
     - 38,065, 68.68% of the core
   * - SLVT share
     - 0.63%
   * - static drop, VDD and VSS
     - 1.95% and 2.32% (estimates)
   * - power on the workload at TT
     - 86.87 mW (an estimate)
   * - register fanout
     - at most 16 loads

ECO 2: register writes in a held core reset
-------------------------------------------

ECO 2 makes the register crossing behave as Register crossing (above) describes while the core is held in reset. In version 1.0, and in 1.3, the grade and 1.4 without ECO 2, the core reset also clears the ``clk``-side synchronizer of the handshake request. A handshake started in a held core reset, by a write or by the reload request, then ends only after the reset, every later write of CTRL or of a command waits that long, and its command is carried out after the reset. ECO 2 is made on the hand-off databases of version 1.3 (its ECO 1 database), of the 1.0 GHz grade and of version 1.4, and each keeps its RTL, scripts and database as released, so that ``make`` rebuilds them. Version 1.0 is not mended on a database of its own. Version 1.3 with ECO 2 has its function, with ``CTRL.ALLOC_OFF`` at its reset value, in the same outline and pins.

RTL
~~~

The change is eco/eco2/rtl.patch, which ties the reset of ``u_apb.u_request_sync`` to 0. ``make eco2-src`` applies the patches of ECO 1 and then those of eco/eco2/ to copies in build/eco2/src, for 1.3 and 1.4, and those of eco/eco2/ alone to copies in build/eco2_1000/src, for the grade. ``make synth-eco2`` and ``make GRADE=1000 synth-eco2`` run the synthesis of 1.0 and of the grade on them (build/synth_eco2, build/synth_1000_eco2). Synthesis then drives the D input of each of the two synchronizer flops from an inverter of the stage before it, where the released netlists have a NOR2 of that stage's inverted output and the core reset.

Layout
~~~~~~

flow/scripts/eco2.tcl makes the change on the start database and writes the variant eco2. For each synchronizer flop it checks that the D input comes from a NOR2 whose one input is driven, through buffers, by the stage before it (``u_apb.apb_request`` or ``sync_first``) and whose other input is driven from the core reset synchronizer (``u_core_reset``). It then moves the reset input onto the data net, so that the gate inverts the data. No cell is added, removed or moved, and four nets change: the two data nets gain a pin and the two reset nets lose one. Those nets lose their wires and are routed globally again, and the detailed route and the fill run in flow/scripts/eco_route.tcl, as for ECO 1. The flow's final report and GDS steps then extract and stream the variant.

``make eco2`` runs the stage on 1.3's ECO 1 database, and ``make GRADE=1000 eco2`` and ``make LAYOUT=compact eco2`` on the hand-off databases of the grade and of 1.4. ``VARIANT=eco2`` takes views, checks and sign-off to the variant.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

design_eco2.json names the RTL of build/eco2/src and the traces of tests/cases/eco2/1176ps, and design_1000_eco2.json the RTL of build/eco2_1000/src and the traces of tests/cases/eco2/1000ps. The model and the generator take the change through eco/eco2/model.patch and eco/eco2/gen_cases.patch, and ``make cases-eco2`` writes both sets (``make cases-eco2-check`` writes them again and compares). The ``resets`` run gains a held core reset, described in doc/verification.rst.

signoff/jubbah_itp_eco2.toml, signoff/jubbah_itp_1000_eco2.toml and signoff/jubbah_itp_compact_eco2.toml include the limits of 1.3, of the grade and of 1.4. Each ``[frozen]`` table starts from the database on which the ECO is made and keeps ports, pin shapes, pin order, outline, placement and the clock tree with no exception. The ECO's own goals, set from the patch before its first layout run, are no cell moved, removed or added, and at most 25 nets rerouted (the four changed nets with room for neighbours that the router moves).

In run e03 (runs/e03-eco2.rst) the stage moved the two gate inputs on each of the three databases. The detailed route ended with no violation, and each configuration gave SIGNOFF PASS. Frozen found 0 changes, and 0 cells moved, removed or added and 3 nets rerouted met the goals. Setup at SS was +28.2 ps (1.3), +27.9 ps (the grade, at 1.000 ns) and +29.3 ps (1.4), and hold at FF +2.2, +2.1 and +2.3 ps. ``make VARIANT=eco2 checks``, with ``GRADE=1000`` and ``LAYOUT=compact`` too, passed. ``make VARIANT=eco2 eco2-images`` draws the changed cells.

Sign-off
--------

The sign-off configuration is signoff/jubbah_itp.toml. It includes the limits of this specification from signoff/jubbah_itp.limits.toml, which the project does not change: the cell ceiling, the 3% drop, the routing layers, the macro power, the clocks, the port budgets and the goals. The configuration adds what follows the implementation: the synthesized netlist, the final database and the GDS, the two modes with their SDC files, the project's model of the macro (macros/fakeregfile_128x64.v), the scan logic inserted on the layout, every crossing with its reason, and the allowed unread inputs, constant outputs and lockup latches. Each check that does not pass yet stands in signoff/pending with its cause.

``make signoff`` rebuilds every stage from synthesis to the GDS and the ECO, and runs ``signoff run signoff/jubbah_itp.toml``. It then makes version 1.3 on that database and runs ``signoff run signoff/jubbah_itp_eco1.toml``, and makes ECO 2 on 1.3 and runs ``signoff run signoff/jubbah_itp_eco2.toml``. ``make signoff-1000`` does the same for the 1.0 GHz grade and its ECO 2 with signoff/jubbah_itp_1000.toml and signoff/jubbah_itp_1000_eco2.toml, and ``make signoff-compact`` for the compact layout and its ECO 2 with signoff/jubbah_itp_compact.toml and signoff/jubbah_itp_compact_eco2.toml. ``make ci`` runs the sign-off command's lock, design and bench checks, the flow through placement, and ``signoff run --early`` on the placed database, and for the grade its lock, design and bench checks and ``signoff run --early`` on its synthesized netlist. It also writes both sets of traces again and compares them with the committed ones (``make cases-check``), and runs the testbench once on each period's ``workload`` trace at the other period, where it must stop (scripts/bench_period_check.sh). For version 1.3 it writes the ECO's traces again and compares them (``make cases-eco1-check``), runs the patched model's self-test and the ECO configuration's lock, design and bench checks. It takes the compact layout through global placement and scan stitching with the floorplan and scan checks, and runs ``signoff run --early`` on that placed database and the lock and design checks of signoff/jubbah_itp_compact.toml. The compact layout's testbench is ECO 1's, with the same RTL, traces and design description, so CI runs it once for both. For ECO 2 it writes both sets of traces again and compares them (``make cases-eco2-check``), runs both patched models' self-tests and the lock, design and bench checks of signoff/jubbah_itp_eco2.toml and signoff/jubbah_itp_1000_eco2.toml, and the lock and design checks of signoff/jubbah_itp_compact_eco2.toml, whose bench is that of 1.3 with ECO 2. The flow and the function checks run side by side in six jobs. The design is signed off when the whole run gives SIGNOFF PASS and the project's own scripts pass.

.. list-table:: The project's own checks
   :header-rows: 1

   * - Script
     - Run by
     - Measures
   * - scripts/check_floorplan.tcl
     - ``make floorplan``, ``make place``
     - utilization within one point of ``FLOORPLAN_UTILIZATION`` (56%, or 66% for the compact layout), outline and aspect, keep-outs, pin edges, macro orientation and band, M7 reach over the macros, routing and supply pin layers, chain count and balance
   * - scripts/check_place_reports.py
     - ``make place``
     - unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins
   * - scripts/check_targets.tcl
     - ``make checks``
     - utilization, SLVT share (at most 28%), placed cells against 48,000, stage balance of S2 to S4 (within 100 ps), register fanout in the prediction path and history unit (at most 24), clock insertion and skew
   * - scripts/scan_shift.py
     - ``make checks``
     - a shift simulation through every chain of the netlist
   * - scripts/check_shift_capture.tcl
     - ``make checks``
     - that every endpoint of shift.sdc's hold exceptions ignores its input while ``scan_en`` is 1 (see Crossings)
   * - scripts/reset_xcheck.sh
     - ``make checks``
     - a four-state simulation (Icarus) in which no control output is unknown after reset
   * - scripts/check_views.py
     - ``make checks``
     - the LEF, the four Liberty models and the SDC view against the ECO database and its parasitics
   * - scripts/gds_compare.py
     - ``make gds-compare``
     - the geometry of two GDS files, layer by layer (XOR), and what differs outside it

``make checks`` reads the newest database of the flow, or the one that CHECK_DB names, and uses the extracted parasitics of the final database when they exist. Its figures on a placed database are estimates. With ``GRADE=1000`` it reads the grade's database, constraints and views, and with ``LAYOUT=compact`` the compact layout's. Two reports support closure without judging it: scripts/endpoint_classes.tcl counts setup misses by startpoint class, and scripts/port_slack.py gives sign-off's worst slack at the endpoints of each port group.
