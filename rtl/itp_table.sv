module itp_table (
  input  logic        clk,
  input  logic        s1_clk,
  input  logic        s2_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  input  logic [12:0] read_tag,
  input  logic        read_allowed,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [12:0] write_tag,
  input  logic        write_parity,
  input  logic [45:0] write_target,
  input  logic [1:0]  write_confidence,
  input  logic [1:0]  write_useful,
  input  logic [2:0]  write_groups,
  output logic        hit,
  output logic        parity_error,
  output logic        collision,
  output logic [6:0]  index,
  output logic [12:0] tag,
  output logic [45:0] target,
  output logic [1:0]  confidence,
  output logic [1:0]  useful
);

  logic [63:0] read_row;
  logic [63:0] write_row;
  logic [63:0] write_mask;
  logic [12:0] row_tag;

  logic        s1_collision;
  logic        s1_allowed;
  logic [6:0]  s1_index;
  logic [12:0] s1_tag;

  logic        tag_equal;
  logic        parity_bad;

  logic        s2_hit;
  logic        s2_parity_error;
  logic        s2_collision;
  logic [6:0]  s2_index;
  logic [12:0] s2_tag;
  logic [45:0] s2_target;
  logic [1:0]  s2_confidence;
  logic [1:0]  s2_useful;

  // macro
  assign write_row = {write_parity, write_tag, write_target, write_confidence, write_useful};
  assign write_mask = {{60{write_groups[2]}}, {2{write_groups[1]}}, {2{write_groups[0]}}};

  itp_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_index),
    .read_data     (read_row),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row),
    .write_mask    (write_mask)
  );

  // collision with the write in flight
  always_ff @(posedge s1_clk) begin
    s1_collision <= write_enable & (write_address == read_index);
    s1_allowed <= read_allowed;
    s1_index <= read_index;
    s1_tag <= read_tag;
  end

  // tag compare and parity, the counters outside it
  assign row_tag = read_row[62:50];
  assign tag_equal = row_tag == s1_tag;
  assign parity_bad = ^read_row[63:4];

  always_ff @(posedge s2_clk) begin
    s2_hit <= tag_equal & ~parity_bad & ~s1_collision & s1_allowed;
    s2_parity_error <= tag_equal & parity_bad & ~s1_collision;
    s2_collision <= s1_collision;
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s2_target <= read_row[49:4];
    s2_confidence <= read_row[3:2];
    s2_useful <= read_row[1:0];
  end

  assign hit = s2_hit;
  assign parity_error = s2_parity_error;
  assign collision = s2_collision;
  assign index = s2_index;
  assign tag = s2_tag;
  assign target = s2_target;
  assign confidence = s2_confidence;
  assign useful = s2_useful;

endmodule
