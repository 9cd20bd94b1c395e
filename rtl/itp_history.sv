module itp_history
  import itp_pkg::*;
#(
  parameter int TAGGED_TABLES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic report_valid,
  input  logic report_taken,
  input  logic [45:0] report_target,
  input  logic report_call,
  input  logic report_return,
  input  logic report_ckpt,
  input  logic [2:0] report_tag,
  input  logic restore_valid,
  input  logic [2:0] restore_tag,
  output logic [TAGGED_TABLES-1:0][6:0] index_fold,
  output logic [TAGGED_TABLES-1:0][12:0] tag_fold
);

  function automatic int direction_table_count(int count);
    int total;
    total = 0;
    for (int t = 0; t < count; t++) begin
      if (table_kind(count, t) == KIND_GLOBAL)
        total++;
    end
    return total;
  endfunction

  // path entries beyond the longest path table never return, so they are not kept
  function automatic int path_depth(int count);
    int longest;
    longest = 0;
    for (int t = 0; t < count; t++) begin
      if (table_kind(count, t) == KIND_PATH && table_length(count, t) > longest)
        longest = table_length(count, t);
    end
    return longest;
  endfunction

  localparam int DIR_TABLES = direction_table_count(TAGGED_TABLES);
  localparam int PATH_DEPTH = path_depth(TAGGED_TABLES);
  localparam int POINTER_BITS = 10;
  localparam int STACK_BITS = STACK_DEPTH * SYMBOL_BITS;

  typedef logic [PATH_DEPTH-1:0][SYMBOL_BITS-1:0] path_t;
  typedef logic [STACK_DEPTH-1:0][SYMBOL_BITS-1:0] stack_t;

  typedef struct packed {
    logic [POINTER_BITS-1:0] dir_pointer;
    logic [DIR_TABLES-1:0][POINTER_BITS-1:0] read_pointer;
    logic [DIR_TABLES-1:0][INDEX_BITS-1:0] index_fold;
    logic [DIR_TABLES-1:0][TAG_BITS-1:0] tag_fold;
    path_t path;
    stack_t call;
  } history_t;

  localparam int STATE_BITS = POINTER_BITS + DIR_TABLES * (POINTER_BITS + INDEX_BITS + TAG_BITS) + PATH_DEPTH * SYMBOL_BITS + STACK_BITS;

  // loads on each copy of a restore or column select
  localparam int LOAD_LIMIT = 24;
  localparam int GROUPS = (STATE_BITS + LOAD_LIMIT - 1) / LOAD_LIMIT;

  localparam int COLUMN_BITS = 5;
  localparam int COLUMNS = 1 << COLUMN_BITS;
  localparam int ROWS = DIR_SLOTS / COLUMNS;
  localparam int COLUMN_COPIES = (ROWS + LOAD_LIMIT - 1) / LOAD_LIMIT;

  // after reset each read pointer trails the write pointer by its length
  function automatic logic [DIR_TABLES*POINTER_BITS-1:0] read_pointer_reset();
    logic [DIR_TABLES*POINTER_BITS-1:0] pointers;
    pointers = '0;
    for (int d = 0; d < DIR_TABLES; d++)
      pointers[d * POINTER_BITS +: POINTER_BITS] = POINTER_BITS'(DIR_SLOTS - table_length(TAGGED_TABLES, d));
    return pointers;
  endfunction

  localparam int FOLD_AND_STACK_BITS = STATE_BITS - (DIR_TABLES + 1) * POINTER_BITS;
  localparam logic [DIR_TABLES*POINTER_BITS-1:0] READ_POINTER_RESET = read_pointer_reset();
  localparam logic [STATE_BITS-1:0] EMPTY_HISTORY = {POINTER_BITS'(0), READ_POINTER_RESET, FOLD_AND_STACK_BITS'(0)};

  // symbol j lands rotated left by j mod width
  function automatic logic [TAG_BITS-1:0] symbol_fold(logic [STACK_BITS-1:0] symbols, int length, int width);
    logic [TAG_BITS-1:0] folded;
    folded = '0;
    for (int j = 0; j < length; j++) begin
      for (int i = 0; i < SYMBOL_BITS; i++)
        folded[(i + j) % width] = folded[(i + j) % width] ^ symbols[j * SYMBOL_BITS + i];
    end
    return folded;
  endfunction

  logic [POINTER_BITS-1:0] hist_dir_pointer;
  logic [DIR_TABLES-1:0][POINTER_BITS-1:0] hist_read_pointer;
  logic [DIR_TABLES-1:0][INDEX_BITS-1:0] hist_dir_index_fold;
  logic [DIR_TABLES-1:0][TAG_BITS-1:0] hist_dir_tag_fold;
  path_t hist_path;
  stack_t hist_call;
  logic [DIR_SLOTS-1:0] hist_dir_buffer;
  history_t [TAGS-1:0] hist_checkpoint;
  logic hist_restore_active;

  history_t live;
  history_t stepped;
  logic [STATE_BITS-1:0] next_state;
  history_t next_history;
  logic [TAGS-1:0] restore_request;
  logic report_apply;
  logic history_load;

  assign live = {hist_dir_pointer, hist_read_pointer, hist_dir_index_fold, hist_dir_tag_fold, hist_path, hist_call};
  assign next_history = next_state;

  // direction history
  logic [DIR_TABLES-1:0] leaving;
  logic [DIR_TABLES-1:0][INDEX_BITS-1:0] index_fold_step;
  logic [DIR_TABLES-1:0][TAG_BITS-1:0] tag_fold_step;
  logic [DIR_TABLES-1:0][POINTER_BITS-1:0] read_pointer_step;

  for (genvar d = 0; d < DIR_TABLES; d++) begin : direction
    localparam int LENGTH = table_length(TAGGED_TABLES, d);

    // The leaving bit is read as row and column of a 32 x 32 view of the
    // buffer, with both selects held one-hot in flip-flops next to the binary
    // pointer. Binary selects let synthesis gather one pointer bit onto about
    // a hundred mux inputs, and its buffer tree took half the cycle.
    for (genvar c = 0; c < COLUMN_COPIES; c++) begin : column_copy
      (* keep *) logic [COLUMNS-1:0] hist_column_select;

      // keep on the block reaches the flip-flop cells, which stops opt_merge
      // from folding the copies back into one
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset)
          hist_column_select <= COLUMNS'(1) << READ_POINTER_RESET[d * POINTER_BITS +: COLUMN_BITS];
        else if (history_load)
          hist_column_select <= COLUMNS'(1) << next_history.read_pointer[d][COLUMN_BITS-1:0];
      end
    end

    logic [ROWS-1:0] hist_row_select;
    logic [ROWS-1:0] row_bit;

    always_ff @(posedge clk) begin
      if (reset)
        hist_row_select <= ROWS'(1) << READ_POINTER_RESET[d * POINTER_BITS + COLUMN_BITS +: POINTER_BITS - COLUMN_BITS];
      else if (history_load)
        hist_row_select <= ROWS'(1) << next_history.read_pointer[d][POINTER_BITS-1:COLUMN_BITS];
    end

    for (genvar r = 0; r < ROWS; r++) begin : row
      assign row_bit[r] = |(hist_dir_buffer[r * COLUMNS +: COLUMNS] & column_copy[r / LOAD_LIMIT].hist_column_select);
    end

    assign leaving[d] = |(row_bit & hist_row_select);
    assign read_pointer_step[d] = hist_read_pointer[d] + 1'b1;
    assign index_fold_step[d] = {hist_dir_index_fold[d][INDEX_BITS-2:0], hist_dir_index_fold[d][INDEX_BITS-1]} ^ INDEX_BITS'(report_taken) ^ (INDEX_BITS'(leaving[d]) << (LENGTH % INDEX_BITS));
    assign tag_fold_step[d] = {hist_dir_tag_fold[d][TAG_BITS-2:0], hist_dir_tag_fold[d][TAG_BITS-1]} ^ TAG_BITS'(report_taken) ^ (TAG_BITS'(leaving[d]) << (LENGTH % TAG_BITS));
  end

  // path and call stack
  logic [SYMBOL_BITS-1:0] target_symbol;
  path_t path_step;
  stack_t popped;
  stack_t call_step;

  assign target_symbol = fold7(report_target);
  assign path_step = report_taken ? {hist_path[PATH_DEPTH-2:0], target_symbol} : hist_path;
  assign popped = report_return ? {SYMBOL_BITS'(0), hist_call[STACK_DEPTH-1:1]} : hist_call;
  assign call_step = report_call ? {popped[STACK_DEPTH-2:0], target_symbol} : popped;

  assign stepped = {hist_dir_pointer + 1'b1, read_pointer_step, index_fold_step, tag_fold_step, path_step, call_step};

  // restore select
  always_comb begin
    for (int k = 0; k < TAGS; k++)
      restore_request[k] = restore_valid & (restore_tag == 3'(k));
  end

  // The select is registered here and copied once per group of state bits, so
  // a restore_valid sampled at the end of U2 restores at the end of U3. Nothing
  // reads the history in U3, because both fetch ready outputs are low in U1 and U2.
  for (genvar g = 0; g < GROUPS; g++) begin : restore_group
    localparam int LOW = g * LOAD_LIMIT;
    localparam int WIDTH = (STATE_BITS - LOW < LOAD_LIMIT) ? STATE_BITS - LOW : LOAD_LIMIT;

    (* keep *) logic [TAGS-1:0] hist_restore_select;
    (* keep *) logic hist_restore_idle;
    logic [TAGS:0][WIDTH-1:0] merged;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        hist_restore_select <= '0;
        hist_restore_idle <= 1'b1;
      end else begin
        hist_restore_select <= restore_request;
        hist_restore_idle <= ~restore_valid;
      end
    end

    assign merged[0] = stepped[LOW +: WIDTH] & {WIDTH{hist_restore_idle}};

    for (genvar k = 0; k < TAGS; k++) begin : source
      assign merged[k + 1] = merged[k] | (hist_checkpoint[k][LOW +: WIDTH] & {WIDTH{hist_restore_select[k]}});
    end

    assign next_state[LOW +: WIDTH] = merged[TAGS];
  end

  always_ff @(posedge clk) begin
    if (reset)
      hist_restore_active <= 1'b0;
    else
      hist_restore_active <= restore_valid;
  end

  assign report_apply = report_valid & ~hist_restore_active;
  assign history_load = report_valid | hist_restore_active;

  // live history
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_dir_pointer <= '0;
      hist_read_pointer <= READ_POINTER_RESET;
      hist_dir_index_fold <= '0;
      hist_dir_tag_fold <= '0;
      hist_path <= '0;
      hist_call <= '0;
    end else if (history_load) begin
      hist_dir_pointer <= next_history.dir_pointer;
      hist_read_pointer <= next_history.read_pointer;
      hist_dir_index_fold <= next_history.index_fold;
      hist_dir_tag_fold <= next_history.tag_fold;
      hist_path <= next_history.path;
      hist_call <= next_history.call;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      hist_dir_buffer <= '0;
    else if (report_apply)
      hist_dir_buffer[hist_dir_pointer] <= report_taken;
  end

  // checkpoints
  always_ff @(posedge clk) begin
    if (reset)
      hist_checkpoint <= {TAGS{EMPTY_HISTORY}};
    else if (report_apply & report_ckpt)
      hist_checkpoint[report_tag] <= live;
  end

  // folds by table
  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : fold
    localparam kind_t KIND = table_kind(TAGGED_TABLES, t);
    localparam int LENGTH = table_length(TAGGED_TABLES, t);

    if (KIND == KIND_GLOBAL) begin : direction
      assign index_fold[t] = hist_dir_index_fold[t];
      assign tag_fold[t] = hist_dir_tag_fold[t];
    end else if (KIND == KIND_PATH) begin : path
      assign index_fold[t] = INDEX_BITS'(symbol_fold(STACK_BITS'(hist_path), LENGTH, INDEX_BITS));
      assign tag_fold[t] = symbol_fold(STACK_BITS'(hist_path), LENGTH, TAG_BITS);
    end else begin : call
      assign index_fold[t] = INDEX_BITS'(symbol_fold(hist_call, LENGTH, INDEX_BITS));
      assign tag_fold[t] = symbol_fold(hist_call, LENGTH, TAG_BITS);
    end
  end

endmodule
