module itp_chooser (
  input  logic            clk,
  input  logic            s1_clk,
  input  logic            s2_clk,
  input  logic            read_enable,
  input  logic [6:0]      read_address,
  input  logic [2:0]      read_entry,
  input  logic            write_enable,
  input  logic [6:0]      write_address,
  input  logic [7:0]      write_entries,
  input  logic [7:0]      write_value,
  input  logic [3:0]      write_fields,
  output logic            collision,
  output logic [7:0]      entry,
  output logic [3:0][1:0] choice
);

  logic [63:0] read_row;
  logic [63:0] write_row;
  logic [63:0] write_mask;

  logic       s1_collision;
  logic [7:0] s1_entry_select;

  logic [7:0] row_entry;

  logic       s2_collision;
  logic [7:0] s2_entry;

  // largest preference, then the hysteresis kind, then the first tied kind
  function automatic logic [1:0] choose_kind(logic [7:0] value, logic [2:0] present);
    logic [1:0] best;
    logic [2:0] tied;
    logic [1:0] winner;
    best = 2'd0;
    for (int kind = 0; kind < 3; kind++) begin
      if (present[kind] && (value[2 * kind +: 2] > best))
        best = value[2 * kind +: 2];
    end
    for (int kind = 0; kind < 3; kind++)
      tied[kind] = present[kind] && (value[2 * kind +: 2] == best);
    winner = tied[0] ? 2'd0 : (tied[1] ? 2'd1 : 2'd2);
    if ((value[7:6] != 2'd0) && tied[value[7:6] - 2'd1])
      winner = value[7:6] - 2'd1;
    return winner;
  endfunction

  // macro
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      write_row[8 * slot +: 8] = write_value;
      for (int field = 0; field < 4; field++)
        write_mask[8 * slot + 2 * field +: 2] = {2{write_entries[slot] & write_fields[field]}};
    end
  end

  itp_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row),
    .write_mask    (write_mask)
  );

  // collision with the write in flight
  always_ff @(posedge s1_clk) begin
    s1_collision <= write_enable & (write_address == read_address);
    s1_entry_select <= 8'd1 << read_entry;
  end

  // entry select, a collided read giving the empty entry
  always_comb begin
    row_entry = '0;
    for (int slot = 0; slot < 8; slot++)
      row_entry = row_entry | (read_row[8 * slot +: 8] & {8{s1_entry_select[slot]}});
    row_entry = row_entry & {8{~s1_collision}};
  end

  always_ff @(posedge s2_clk) begin
    s2_collision <= s1_collision;
    s2_entry <= row_entry;
  end

  assign collision = s2_collision;
  assign entry = s2_entry;

  assign choice[0] = choose_kind(s2_entry, 3'b011);
  assign choice[1] = choose_kind(s2_entry, 3'b101);
  assign choice[2] = choose_kind(s2_entry, 3'b110);
  assign choice[3] = choose_kind(s2_entry, 3'b111);

endmodule
