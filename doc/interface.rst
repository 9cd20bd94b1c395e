jubbah-itp interface
====================

This is what the fetch unit, the back end and the register bus see at the ports of ``jubbah_itp``. The functions behind the ports (hashes, tables, update rules) are in the implementation plan (doc/plan.rst). Every rule here is exact to the cycle, and the reference model and the testbench are held to it.

Ports
-----

All ``clk``-domain inputs are sampled at the rising edge of ``clk``, and all outputs change only after a rising edge of their clock, except that a ready output also falls as soon as its domain's reset is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``fetch_req_valid``
     - in
     - 1
     - north
     - a request is offered
   * - ``fetch_req_pc``
     - in
     - 48
     - north
     - PC of the request (bits 1 and 0 unused)
   * - ``fetch_stall``
     - in
     - 1
     - north
     - holds the prediction pipeline and blocks acceptance
   * - ``fetch_req_ready``
     - out
     - 1
     - north
     - a request can be accepted
   * - ``fetch_hist_valid``
     - in
     - 1
     - north
     - an outcome report is offered
   * - ``fetch_hist_taken``
     - in
     - 1
     - north
     - the block's branch was taken
   * - ``fetch_hist_target``
     - in
     - 46
     - north
     - its target (word address)
   * - ``fetch_hist_call``
     - in
     - 1
     - north
     - the block ends in a call
   * - ``fetch_hist_return``
     - in
     - 1
     - north
     - the block ends in a return
   * - ``fetch_hist_ckpt``
     - in
     - 1
     - north
     - the block holds a tag, and its checkpoint is written
   * - ``fetch_hist_tag``
     - in
     - 3
     - north
     - that tag
   * - ``fetch_hist_ready``
     - out
     - 1
     - north
     - a report can be accepted
   * - ``pred_valid``
     - out
     - 1
     - north
     - a prediction is presented
   * - ``pred_hit``
     - out
     - 1
     - north
     - a target is predicted
   * - ``pred_target``
     - out
     - 46
     - north
     - the predicted target, or 0
   * - ``pred_tag``
     - out
     - 3
     - north
     - the request's tag
   * - ``res_valid``
     - in
     - 1
     - south
     - a resolve is offered
   * - ``res_pc``
     - in
     - 48
     - south
     - PC of the resolved block (bits 1 and 0 unused)
   * - ``res_target``
     - in
     - 46
     - south
     - its correct target
   * - ``res_mispredict``
     - in
     - 1
     - south
     - the block was mispredicted: restore its history and free younger records
   * - ``res_kill``
     - in
     - 1
     - south
     - discard the block and all younger ones without training
   * - ``res_train``
     - in
     - 1
     - south
     - train the tables (the block ends in an indirect branch)
   * - ``res_tag``
     - in
     - 3
     - south
     - the block's tag
   * - ``res_ready``
     - out
     - 1
     - south
     - a resolve can be accepted
   * - ``apb_pclk``
     - in
     - 1
     - west
     - register clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - west
     - register reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 8
     - west
     - byte address (bits 1 and 0 unused)
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - the access completes
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - the access is in error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - east
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - chain outputs

Transfers
---------

A request is accepted at a rising edge of ``clk`` at which ``fetch_req_valid`` and ``fetch_req_ready`` are high and ``fetch_stall`` is low. A report is accepted when ``fetch_hist_valid`` and ``fetch_hist_ready`` are high, and a resolve when ``res_valid`` and ``res_ready`` are high. Reports and resolves do not depend on ``fetch_stall``. A prediction is delivered at an edge at which ``pred_valid`` is high and ``fetch_stall`` is low. Under a stall the prediction outputs hold.

The ready outputs are registered, and each is the AND of its register and the domain's synchronized reset. In a cycle t with the core out of reset:

.. list-table::
   :header-rows: 1

   * - Output
     - High in cycle t when
   * - ``fetch_req_ready``
     - no walk is running, no reload of CTRL is pending, a tag is free, and no resolve with ``res_mispredict`` or ``res_kill`` was accepted in cycle t-1 or t-2
   * - ``fetch_hist_ready``
     - no walk is running, no resolve with ``res_mispredict`` or ``res_kill`` was accepted in cycle t-1 or t-2, and no live checkpoint has counted 256 reports
   * - ``res_ready``
     - no walk is running and no reload of CTRL is pending

"A tag is free" and the other conditions are taken after every change made at the edge that starts cycle t. In particular, a tag freed by a resolve accepted at an edge can be given to a request at the next edge, and a mispredict accepted in cycle U0 holds both fetch ready outputs low in U1 and U2 (cancelled or not). So a request or report accepted up to U0 is older than the restore, and one accepted from U3 is applied after it. Requests accepted in U0 - 2 to U0 are squashed, and their ``pred_valid`` never rises.

Outcome of a prediction
~~~~~~~~~~~~~~~~~~~~~~~

A request accepted in cycle A, with no stall after it, presents its prediction in cycle A + 5 (``pred_valid`` high). Each stalled cycle delays it by one. The prediction uses the history and the core's copy of CTRL as they are in the cycle in which the request leaves S1 (A + 1 without a stall, so reports applied up to the one accepted in A - 1). It is squashed, and never presented, if a mispredict or kill of an older record reaches U2 while the request is in S1 to S4. When ``pred_valid`` is low, ``pred_hit``, ``pred_target`` and ``pred_tag`` are 0.

Resolves
~~~~~~~~

A resolve or a kill is sent at most once for each delivered prediction, after it is delivered, with the request's PC. After a mispredict or kill of tag x, every record younger than x has ended. The fetch unit drops their predictions, whenever they are delivered, and sends no report or resolve for them. After a core reset no earlier record is resolved. The outcome report of a tagged block is sent before its resolve, and the fetch unit, once redirected by a mispredict, reports the corrected outcome of the mispredicted block as its next report. The tag is free at the accepting edge. Table writes, the restore and the squash happen in U2, two cycles after the accepting cycle U0. Eight tags sustain one prediction and one update per cycle when every resolve is accepted within two cycles of its prediction's delivery (the loop is 6 + d cycles for a delay d). With d = 3 the rate falls to 8/9.

The back end may resolve records out of order. After a mispredict or kill of tag x accepted in U0, it sends no resolve of a record younger than x from U3 on. One that it sends in U1 or U2 is accepted and cancelled: it writes no table, restores nothing and frees nothing else. A resolve of a tag that is free when it is accepted is also accepted and cancelled.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one table row at one edge
     - The read misses (tables) or reads entry 0 (chooser). The resolve that carries that read trains neither the collided row nor an allocation into that table. The write happens.
   * - A report offered in U0, U1, U2 and U3 of a mispredict
     - U0: accepted, and undone by the restore. U1 and U2: not accepted (ready low). U3: accepted and applied after the restore.
   * - A resolve and a kill of one tag
     - The first accepted ends the record. The back end must not send the second. If it is accepted before the edge at which the tag is given to a new request, it finds the tag free and is cancelled. From that edge on it would end or corrupt the new record, so the back end must never send it.
   * - A resolve of a younger record in U1 or U2 of a mispredict or kill
     - Cancelled.
   * - A stall with a squash or a core reset
     - The valid bits of S1 to S4 and ``pred_valid`` are cleared at that edge, and no record is written.
   * - A flush with records in flight
     - They stay live and are marked flushed. Their resolves free them and restore history as usual but write no table. Resolves accepted in the load cycle and the cycle before also write nothing.
   * - A transfer offered at the edge where a reset takes hold
     - Not accepted: the ready output fell with the reset.
   * - The first cycle after a core reset ends
     - No request or resolve is accepted until the walk (128 cycles) and the CTRL reload have ended. A report is accepted after the walk.
   * - The first cycle after an APB reset ends
     - An access is accepted normally. A write of CTRL or a command waits while the unasked word after the reset is in progress.
   * - A write of a command that completes while the core is in reset or reloading CTRL
     - The write completes after the wait states of Registers and the command is dropped (the core ignores FLUSH and INJECT until it has loaded its reload). A write whose setup phase falls in the reset but which completes after the reload is carried out.
   * - A command whose word a core reset overtakes (the reset takes hold before the third ``clk`` edge after the write completes)
     - Dropped. An error injection is therefore written once ``STATUS.BUSY`` reads 0 after a core reset.
   * - A read of a row that the walk writes at the same edge
     - The read counts as collided.
   * - A report of tag x accepted in the same cycle as the resolve of x
     - The checkpoint is written, and the resolve's restore (if any) uses it.
   * - A report of tag x never sent before its mispredict
     - The restore does nothing. Younger records are freed as usual.

Registers
---------

The registers are in the ``pclk`` domain and are reached with APB (AMBA 3). ``apb_pready`` is registered, so every access has at least one wait-free access phase after its setup phase. An access completes at the first edge of its access phase at which ``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle and 0 otherwise. An APB reset clears them at the next ``pclk`` edge. A read returns the values that the registers hold in its setup phase.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - read/write
     - 0x1
     - bit 0 ENABLE, bit 1 GLOBAL_OFF, bit 2 PATH_OFF, bit 3 CALL_OFF, bit 4 ALLOC_OFF (versions 1.3 and 1.4)
   * - 0x04
     - FLUSH
     - write
     - 0
     - bit 0: writing 1 starts a flush. Reads 0
   * - 0x08
     - STATUS
     - read
     - 0
     - bit 0 BUSY (walk running), bit 1 PENDING (handshake not idle), bits 15:8 PARITY_ERRORS
   * - 0x0C
     - ERRINJ
     - write
     - 0
     - bit 0: writing 1 inverts the parity of the next table write that carries a tag and target. Reads 0

Other bits read 0. An access to another offset, or a write to STATUS, completes with ``apb_pslverr`` high and has no effect.

``CTRL.ALLOC_OFF`` exists in versions 1.3 and 1.4. Version 1.0 and the 1.0 GHz grade ignore bit 4 on a write and read it as 0. It resets to 0, so CTRL still resets to 0x1, and it reaches the core's copy of CTRL in the same word as the other bits, on a write and on the reload after a core reset alike. While the core's copy has ALLOC_OFF set in U1 of a training resolve, no new entry is written into any table: the tagged tables allocate nothing, the base table is not written on a miss, and no useful count is decremented by allocation. Providers, the base table on a hit and the chooser train as they do with the bit clear, and the LFSR steps on every resolve that would allocate with the bit clear. A pending error injection therefore waits for the next row write that is actually issued. The bit holds the tables' contents for debug while prediction and training of existing entries go on.

Wait states. In the setup phase and in every access phase in which ``apb_pready`` is low, ``apb_pready`` for the next cycle is 1 if the access is a read, an error, a write of FLUSH or ERRINJ with bit 0 clear, or a write of CTRL or of a command while the handshake is idle (the request is low and its synchronized acknowledge is low). Otherwise it is 0, so a command write waits for the previous handshake. A write has priority over a reload that is due at the same edge, so it waits for one handshake at most. With ``clk`` more than four times as fast as ``pclk`` that is at most five wait states, also while the core is held in reset. A write of CTRL, FLUSH with bit 0 set, or ERRINJ with bit 0 set starts a handshake at the edge where it completes, and CTRL reads back the new value from the next cycle.

The core applies a new CTRL from the cycle after it loads the word, several ``clk`` cycles after the write completes. A flush starts at the edge at which the word is loaded. The core's flip-flops are not visible at the ports, so the testbench derives that edge from the synchronizer depth given in the plan (Register crossing) and its own clock phases.
