module itp_update
  import itp_pkg::*;
#(
  parameter int TAGGED_TABLES = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 resolve_accept,
  input  logic [45:0]                          res_word,
  input  logic [45:0]                          res_target,
  input  logic                                 res_mispredict,
  input  logic                                 res_kill,
  input  logic                                 res_train,
  input  logic [2:0]                           res_tag,
  input  logic                                 resolve_cancel,
  output logic                                 resolve_ready,
  output logic [45:0]                          compare_target,
  input  table_read_t [TAGGED_TABLES-1:0]      read_tables,
  input  logic                                 read_base_hit,
  input  logic                                 read_base_collision,
  input  logic [1:0]                           read_base_confidence,
  input  logic [7:0]                           read_chooser_entry,
  input  logic                                 read_chooser_collision,
  input  logic [2:0]                           read_source,
  input  logic                                 read_split,
  input  logic [2:0]                           read_kind_right,
  input  logic                                 read_base_right,
  input  logic                                 read_flushed,
  input  logic                                 read_ckpt,
  output logic                                 pending_valid,
  output logic                                 restore_before,
  input  logic [3:0]                           ctrl,
  input  logic                                 flush_start,
  input  logic                                 inject_load,
  input  logic                                 reload_pending_next,
  output logic                                 walk_busy,
  output logic                                 walk_busy_next,
  output logic                                 squash,
  output logic                                 restore_valid,
  output logic [2:0]                           restore_tag,
  output logic [TAGGED_TABLES:0]               write_enable,
  output logic [TAGGED_TABLES:0][6:0]          write_address,
  output logic [TAGGED_TABLES:0][12:0]         write_tag,
  output logic [TAGGED_TABLES:0]               write_parity,
  output logic [45:0]                          write_target,
  output logic [TAGGED_TABLES:0][1:0]          write_confidence,
  output logic [TAGGED_TABLES:0][1:0]          write_useful,
  output logic [TAGGED_TABLES:0][2:0]          write_groups,
  output logic                                 chooser_write_enable,
  output logic [6:0]                           chooser_write_address,
  output logic [7:0]                           chooser_write_entries,
  output logic [7:0]                           chooser_write_value,
  output logic [3:0]                           chooser_write_fields
);

  localparam int BASE = TAGGED_TABLES;
  localparam int MACROS = TAGGED_TABLES + 1;

  // resolve port
  logic        u0_valid;
  logic [45:0] u0_pc;
  logic [45:0] u0_target;
  logic        u0_mispredict;
  logic        u0_kill;
  logic        u0_train;
  logic [2:0]  u0_tag;
  logic        u0_cancel;
  logic        u0_flushed;

  // write commands
  logic                       u1_squash;
  logic                       u1_restore;
  logic [2:0]                 u1_tag;
  logic [MACROS-1:0]          u1_write_enable;
  logic [MACROS-1:0][6:0]     u1_write_address;
  logic [MACROS-1:0][12:0]    u1_write_tag;
  logic [MACROS-1:0]          u1_write_parity;
  logic [45:0]                u1_write_target;
  logic [MACROS-1:0][1:0]     u1_write_confidence;
  logic [MACROS-1:0][1:0]     u1_write_useful;
  logic [MACROS-1:0][2:0]     u1_write_groups;
  logic                       u1_chooser_enable;
  logic [6:0]                 u1_chooser_address;
  logic [7:0]                 u1_chooser_entries;
  logic [7:0]                 u1_chooser_value;
  logic [3:0]                 u1_chooser_fields;

  logic       walk_row_last;
  logic [6:0] walk_row;
  logic [6:0] walk_row_next;
  logic       inject_armed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] lfsr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  kind_random;

  logic       train;
  logic       restore_event;
  logic       prediction_right;
  logic       allocate;
  logic [2:0] kind_allocate;
  logic [2:0] kind_hit;
  logic [2:0] kind_zero;
  logic [2:0] kind_second;
  logic [45:0] word;
  logic        target_parity;

  logic [TAGGED_TABLES-1:0] provider;
  logic [TAGGED_TABLES-1:0] covered;
  logic [TAGGED_TABLES-1:0] candidate;
  logic [TAGGED_TABLES-1:0] zero;
  logic [TAGGED_TABLES-1:0] first_zero;
  logic [TAGGED_TABLES-1:0] second_zero;
  logic [TAGGED_TABLES-1:0] chosen;
  logic [TAGGED_TABLES-1:0] decay;

  logic [MACROS-1:0]       row_write;
  logic [MACROS-1:0]       inject_here;
  logic [MACROS-1:0][12:0] next_tag;
  logic [MACROS-1:0][1:0]  next_confidence;
  logic [MACROS-1:0][1:0]  next_useful;
  logic [MACROS-1:0][2:0]  next_groups;
  logic [MACROS-1:0][6:0]  next_address;
  logic [9:0]              chooser_index;
  logic                    base_trained;
  logic                    base_missed;
  logic [1:0]              base_confidence;
  logic [2:0]              base_groups;
  logic [7:0]              next_entry;
  logic [3:0]              entry_changed;
  logic                    chooser_train;

  assign compare_target = u0_target;

  // resolve port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      u0_valid <= 1'b0;
      u0_cancel <= 1'b0;
      u0_flushed <= 1'b0;
    end else begin
      u0_valid <= resolve_accept;
      u0_cancel <= resolve_cancel;
      u0_flushed <= flush_start;
    end
    u0_pc <= res_word;
    u0_target <= res_target;
    u0_mispredict <= res_mispredict;
    u0_kill <= res_kill;
    u0_train <= res_train;
    u0_tag <= res_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      resolve_ready <= 1'b0;
    else
      resolve_ready <= ~walk_busy_next & ~reload_pending_next;
  end

  // training condition
  assign restore_before = u0_valid & (u0_mispredict | u0_kill);
  assign restore_event = restore_before & ~u0_cancel;
  assign pending_valid = restore_event;
  assign train = u0_valid & ~u0_cancel & u0_train & ~u0_kill & ctrl[0] & ~read_flushed & ~u0_flushed & ~flush_start;

  always_comb begin
    case (read_source)
      SOURCE_BASE: prediction_right = read_base_right;
      SOURCE_GLOBAL: prediction_right = read_kind_right[0];
      SOURCE_PATH: prediction_right = read_kind_right[1];
      SOURCE_CALL: prediction_right = read_kind_right[2];
      default: prediction_right = 1'b0;
    endcase
  end

  assign allocate = train & ~prediction_right;
  assign kind_allocate = {3{allocate}} & ~ctrl[3:1];

  assign kind_random = lfsr[2:0];

  // providers and allocation candidates, longest history last
  always_comb begin
    kind_hit = '0;
    for (int t = TAGGED_TABLES - 1; t >= 0; t--) begin
      provider[t] = read_tables[t].hit & ~kind_hit[table_kind(TAGGED_TABLES, t)];
      kind_hit[table_kind(TAGGED_TABLES, t)] = kind_hit[table_kind(TAGGED_TABLES, t)] | read_tables[t].hit;
      covered[t] = kind_hit[table_kind(TAGGED_TABLES, t)];
    end
  end

  always_comb begin
    kind_zero = '0;
    kind_second = '0;
    for (int t = 0; t < TAGGED_TABLES; t++) begin
      candidate[t] = kind_allocate[table_kind(TAGGED_TABLES, t)] & ~covered[t] & ~read_tables[t].collision;
      zero[t] = candidate[t] & (read_tables[t].useful == 2'd0);
      first_zero[t] = zero[t] & ~kind_zero[table_kind(TAGGED_TABLES, t)];
      second_zero[t] = zero[t] & kind_zero[table_kind(TAGGED_TABLES, t)] & ~kind_second[table_kind(TAGGED_TABLES, t)];
      kind_second[table_kind(TAGGED_TABLES, t)] = kind_second[table_kind(TAGGED_TABLES, t)] | second_zero[t];
      kind_zero[table_kind(TAGGED_TABLES, t)] = kind_zero[table_kind(TAGGED_TABLES, t)] | zero[t];
    end
    for (int t = 0; t < TAGGED_TABLES; t++) begin
      if (kind_second[table_kind(TAGGED_TABLES, t)] & kind_random[table_kind(TAGGED_TABLES, t)])
        chosen[t] = second_zero[t];
      else
        chosen[t] = first_zero[t];
      decay[t] = candidate[t] & ~kind_zero[table_kind(TAGGED_TABLES, t)];
    end
  end

  // row updates, the base row addressed and tagged from the resolve pc
  assign word = u0_pc;
  assign base_trained = train & read_base_hit;
  assign base_missed = train & ~read_base_hit & ~read_base_collision;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_row
    localparam kind_t KIND = table_kind(TAGGED_TABLES, t);

    logic       right;
    logic       trained;
    logic       predicting;
    logic       replace;
    logic [1:0] confidence;
    logic [1:0] useful;
    logic [1:0] row_confidence;
    logic [1:0] row_useful;
    logic [2:0] row_groups;

    assign right = read_kind_right[KIND];
    assign trained = train & provider[t];
    assign predicting = trained & (read_source == {1'b1, 2'(KIND)});
    assign confidence = read_tables[t].confidence;
    assign useful = read_tables[t].useful;
    assign replace = trained & ~right & (confidence == 2'd0);

    always_comb begin
      row_confidence = '0;
      row_useful = '0;
      row_groups = '0;
      if (trained) begin
        row_confidence = right ? counter_up(confidence) : counter_down(confidence);
        row_groups[1] = row_confidence != confidence;
      end
      if (predicting) begin
        row_useful = prediction_right ? counter_up(useful) : counter_down(useful);
        row_groups[0] = row_useful != useful;
      end
      if (decay[t]) begin
        row_useful = useful - 2'd1;
        row_groups[0] = 1'b1;
      end
      if (chosen[t])
        row_groups[1] = confidence != 2'd0;
      row_groups[2] = replace | chosen[t];
    end

    assign next_tag[t] = read_tables[t].tag;
    assign next_address[t] = read_tables[t].index;
    assign next_confidence[t] = row_confidence;
    assign next_useful[t] = row_useful;
    assign next_groups[t] = row_groups;
    assign row_write[t] = row_groups[2];
  end

  // base row
  always_comb begin
    base_confidence = '0;
    base_groups = '0;
    if (base_trained) begin
      base_confidence = read_base_right ? counter_up(read_base_confidence) : counter_down(read_base_confidence);
      base_groups[1] = base_confidence != read_base_confidence;
      base_groups[2] = ~read_base_right & (read_base_confidence == 2'd0);
    end
    if (base_missed) begin
      base_groups[1] = read_base_confidence != 2'd0;
      base_groups[2] = 1'b1;
    end
  end

  assign next_tag[BASE] = nonzero_tag(fold13(word));
  assign next_address[BASE] = fold7(word);
  assign next_confidence[BASE] = base_confidence;
  assign next_useful[BASE] = 2'd0;
  assign next_groups[BASE] = base_groups;
  assign row_write[BASE] = base_groups[2];

  // error injection goes to the first row write in table order, base last
  always_comb begin
    logic taken;
    taken = ~inject_armed;
    for (int m = 0; m < MACROS; m++) begin
      inject_here[m] = row_write[m] & ~taken;
      taken = taken | row_write[m];
    end
  end

  assign target_parity = ^u0_target;

  // chooser
  assign chooser_index = fold10(word);

  always_comb begin
    logic [2:0] right;
    logic [1:0] hysteresis;
    right = kind_hit & read_kind_right;
    hysteresis = read_chooser_entry[7:6];
    if (read_source[2] & prediction_right)
      hysteresis = read_source[1:0] + 2'd1;
    else if (right[0])
      hysteresis = 2'd1;
    else if (right[1])
      hysteresis = 2'd2;
    else if (right[2])
      hysteresis = 2'd3;
    next_entry[7:6] = hysteresis;
    for (int k = 0; k < 3; k++) begin
      if (kind_hit[k])
        next_entry[2 * k +: 2] = read_kind_right[k] ? counter_up(read_chooser_entry[2 * k +: 2]) : counter_down(read_chooser_entry[2 * k +: 2]);
      else
        next_entry[2 * k +: 2] = read_chooser_entry[2 * k +: 2];
    end
    for (int f = 0; f < 4; f++)
      entry_changed[f] = next_entry[2 * f +: 2] != read_chooser_entry[2 * f +: 2];
  end

  assign chooser_train = train & read_split & ~read_chooser_collision
                       & ((kind_hit[0] & kind_hit[1]) | (kind_hit[0] & kind_hit[2]) | (kind_hit[1] & kind_hit[2]));

  // initialization and flush walk
  assign walk_row_last = walk_row == 7'd127;
  assign walk_busy_next = flush_start | (walk_busy & ~walk_row_last);
  assign walk_row_next = flush_start ? 7'd0 : walk_row + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b1;
      walk_row <= 7'd0;
    end else if (walk_busy | flush_start) begin
      walk_busy <= walk_busy_next;
      walk_row <= walk_row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      inject_armed <= 1'b0;
    else
      inject_armed <= inject_load | (inject_armed & ~(|row_write));
  end

  itp_lfsr u_lfsr (
    .clk   (clk),
    .reset (reset),
    .step  (allocate),
    .value (lfsr)
  );

  // restore and squash for u2
  always_ff @(posedge clk) begin
    if (reset) begin
      u1_squash <= 1'b0;
      u1_restore <= 1'b0;
    end else begin
      u1_squash <= restore_event;
      u1_restore <= restore_event & read_ckpt;
    end
    u1_tag <= u0_tag;
  end

  // write commands, zero rows during the walk
  always_ff @(posedge clk) begin
    if (reset | walk_busy_next) begin
      u1_write_enable <= '1;
      u1_write_address <= {MACROS{reset ? 7'd0 : walk_row_next}};
      u1_write_tag <= '0;
      u1_write_parity <= '0;
      u1_write_target <= '0;
      u1_write_confidence <= '0;
      u1_write_useful <= '0;
      u1_write_groups <= '1;
      u1_chooser_enable <= 1'b1;
      u1_chooser_address <= reset ? 7'd0 : walk_row_next;
      u1_chooser_entries <= '1;
      u1_chooser_value <= '0;
      u1_chooser_fields <= '1;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        u1_write_enable[m] <= |next_groups[m];
        u1_write_address[m] <= next_address[m];
        u1_write_tag[m] <= next_tag[m];
        u1_write_parity[m] <= (^next_tag[m]) ^ target_parity ^ inject_here[m];
        u1_write_confidence[m] <= next_confidence[m];
        u1_write_useful[m] <= next_useful[m];
        u1_write_groups[m] <= next_groups[m];
      end
      u1_write_target <= u0_target;
      u1_chooser_enable <= chooser_train & (|entry_changed);
      u1_chooser_address <= chooser_index[9:3];
      for (int e = 0; e < 8; e++)
        u1_chooser_entries[e] <= chooser_index[2:0] == 3'(e);
      u1_chooser_value <= next_entry;
      u1_chooser_fields <= entry_changed;
    end
  end

  assign squash = u1_squash;
  assign restore_valid = u1_restore;
  assign restore_tag = u1_tag;
  assign write_enable = u1_write_enable;
  assign write_address = u1_write_address;
  assign write_tag = u1_write_tag;
  assign write_parity = u1_write_parity;
  assign write_target = u1_write_target;
  assign write_confidence = u1_write_confidence;
  assign write_useful = u1_write_useful;
  assign write_groups = u1_write_groups;
  assign chooser_write_enable = u1_chooser_enable;
  assign chooser_write_address = u1_chooser_address;
  assign chooser_write_entries = u1_chooser_entries;
  assign chooser_write_value = u1_chooser_value;
  assign chooser_write_fields = u1_chooser_fields;

endmodule
