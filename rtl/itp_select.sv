module itp_select
  import itp_pkg::*;
#(
  parameter int TAGGED_TABLES = 8
) (
  input  logic                                 s1_clk,
  input  logic                                 s2_clk,
  input  logic                                 s3_clk,
  input  logic                                 s4_clk,
  input  logic                                 reset,
  input  logic                                 squash,
  input  logic                                 fetch_stall,
  input  logic                                 s0_valid,
  input  logic [2:0]                           s0_tag,
  input  table_read_t [TAGGED_TABLES-1:0]      table_read,
  input  logic [TAGGED_TABLES-1:0][45:0]       table_target,
  input  logic [TAGGED_TABLES:0]               table_parity_error,
  input  base_read_t                           base_read,
  input  logic [7:0]                           chooser_entry,
  input  logic                                 chooser_collision,
  input  logic [3:0][1:0]                      chooser_choice,
  output logic                                 pred_valid,
  output logic                                 pred_hit,
  output logic [45:0]                          pred_target,
  output logic [2:0]                           pred_tag,
  output logic                                 record_write,
  output logic [2:0]                           record_tag,
  output table_read_t [TAGGED_TABLES-1:0]      record_tables,
  output logic [2:0][45:0]                     record_kind_target,
  output base_read_t                           record_base,
  output logic [7:0]                           record_chooser_entry,
  output logic                                 record_chooser_collision,
  output logic [2:0]                           record_source,
  output logic                                 record_split,
  output logic                                 parity_increment
);

  logic        s1_valid;
  logic [2:0]  s1_tag;
  logic        s2_valid;
  logic [2:0]  s2_tag;

  logic                            s3_valid;
  logic [2:0]                      s3_tag;
  table_read_t [TAGGED_TABLES-1:0] s3_tables;
  logic [2:0]                      s3_kind_hit;
  logic [2:0][45:0]                s3_kind_target;
  base_read_t                      s3_base;
  logic [7:0]                      s3_chooser_entry;
  logic                            s3_chooser_collision;
  logic [2:0]                      s3_source;

  logic        s4_valid;
  logic        s4_hit;
  logic [45:0] s4_target;
  logic [2:0]  s4_tag;

  logic [TAGGED_TABLES-1:0] provider;
  logic [2:0]               kind_hit;
  logic [2:0][45:0]         kind_target;
  logic [2:0]               source;
  logic [45:0]              target;
  logic                     predicted;

  // s1 and s2 request state
  always_ff @(posedge s1_clk) begin
    if (reset | squash)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
    s1_tag <= s0_tag;
  end

  always_ff @(posedge s2_clk) begin
    if (reset | squash)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_tag <= s1_tag;
  end

  // longest match in each kind
  always_comb begin
    kind_hit = '0;
    kind_target = '0;
    for (int t = TAGGED_TABLES - 1; t >= 0; t--) begin
      provider[t] = table_read[t].hit & ~kind_hit[table_kind(TAGGED_TABLES, t)];
      kind_hit[table_kind(TAGGED_TABLES, t)] = kind_hit[table_kind(TAGGED_TABLES, t)] | table_read[t].hit;
    end
    for (int t = 0; t < TAGGED_TABLES; t++)
      kind_target[table_kind(TAGGED_TABLES, t)] = kind_target[table_kind(TAGGED_TABLES, t)] | (table_target[t] & {46{provider[t]}});
  end

  // three-way choice and base fallback
  always_comb begin
    case (kind_hit)
      3'b000: source = base_read.hit ? SOURCE_BASE : SOURCE_NONE;
      3'b001: source = SOURCE_GLOBAL;
      3'b010: source = SOURCE_PATH;
      3'b100: source = SOURCE_CALL;
      3'b011: source = {1'b1, chooser_choice[0]};
      3'b101: source = {1'b1, chooser_choice[1]};
      3'b110: source = {1'b1, chooser_choice[2]};
      default: source = {1'b1, chooser_choice[3]};
    endcase
  end

  // parity errors count as the request leaves s3, squashed or not
  assign parity_increment = s2_valid & ~fetch_stall & ~reset & (|table_parity_error);

  always_ff @(posedge s3_clk) begin
    if (reset | squash)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_tag <= s2_tag;
    s3_tables <= table_read;
    s3_kind_hit <= kind_hit;
    s3_kind_target <= kind_target;
    s3_base <= base_read;
    s3_chooser_entry <= chooser_entry;
    s3_chooser_collision <= chooser_collision;
    s3_source <= source;
  end

  // predicted target
  always_comb begin
    case (s3_source)
      SOURCE_BASE: target = s3_base.target;
      SOURCE_GLOBAL: target = s3_kind_target[0];
      SOURCE_PATH: target = s3_kind_target[1];
      SOURCE_CALL: target = s3_kind_target[2];
      default: target = '0;
    endcase
  end

  assign predicted = s3_source != SOURCE_NONE;

  always_ff @(posedge s4_clk) begin
    if (reset | squash | ~s3_valid) begin
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
      s4_target <= '0;
      s4_tag <= '0;
    end else begin
      s4_valid <= 1'b1;
      s4_hit <= predicted;
      s4_target <= target;
      s4_tag <= s3_tag;
    end
  end

  assign pred_valid = s4_valid;
  assign pred_hit = s4_hit;
  assign pred_target = s4_target;
  assign pred_tag = s4_tag;

  // record write at the end of s4
  assign record_write = s3_valid & ~fetch_stall & ~squash & ~reset;
  assign record_tag = s3_tag;
  assign record_tables = s3_tables;
  assign record_kind_target = s3_kind_target;
  assign record_base = s3_base;
  assign record_chooser_entry = s3_chooser_entry;
  assign record_chooser_collision = s3_chooser_collision;
  assign record_source = s3_source;
  assign record_split = (s3_kind_hit[0] & s3_kind_hit[1] & (s3_kind_target[0] != s3_kind_target[1]))
                      | (s3_kind_hit[0] & s3_kind_hit[2] & (s3_kind_target[0] != s3_kind_target[2]))
                      | (s3_kind_hit[1] & s3_kind_hit[2] & (s3_kind_target[1] != s3_kind_target[2]));

endmodule
