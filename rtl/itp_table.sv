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

  logic [3:0]  s2_tag_equal;
  logic [7:0]  s2_parity;
  logic        s2_collision;
  logic        s2_allowed;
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

  // partial tag compare and parity
  assign row_tag = read_row[62:50];

  always_ff @(posedge s2_clk) begin
    s2_tag_equal[0] <= row_tag[3:0] == s1_tag[3:0];
    s2_tag_equal[1] <= row_tag[7:4] == s1_tag[7:4];
    s2_tag_equal[2] <= row_tag[11:8] == s1_tag[11:8];
    s2_tag_equal[3] <= row_tag[12] == s1_tag[12];
    for (int group = 0; group < 7; group++)
      s2_parity[group] <= ^read_row[4 + 8 * group +: 8];
    s2_parity[7] <= ^read_row[63:60];
    s2_collision <= s1_collision;
    s2_allowed <= s1_allowed;
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s2_target <= read_row[49:4];
    s2_confidence <= read_row[3:2];
    s2_useful <= read_row[1:0];
  end

  // hit and parity error
  assign hit = (&s2_tag_equal) & ~(^s2_parity) & ~s2_collision & s2_allowed;
  assign parity_error = (&s2_tag_equal) & (^s2_parity) & ~s2_collision;
  assign collision = s2_collision;
  assign index = s2_index;
  assign tag = s2_tag;
  assign target = s2_target;
  assign confidence = s2_confidence;
  assign useful = s2_useful;

endmodule
