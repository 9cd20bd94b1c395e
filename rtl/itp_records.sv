module itp_records
  import itp_pkg::*;
#(
  parameter int TAGGED_TABLES = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            request_accept,
  output logic [2:0]                      allocate_tag,
  input  logic                            write_valid,
  input  logic [2:0]                      write_tag,
  input  table_read_t [TAGGED_TABLES-1:0] write_tables,
  input  logic [2:0][45:0]                write_kind_target,
  input  base_read_t                      write_base,
  input  logic [7:0]                      write_chooser_entry,
  input  logic                            write_chooser_collision,
  input  logic [2:0]                      write_source,
  input  logic                            write_split,
  input  logic                            resolve_accept,
  input  logic [2:0]                      resolve_tag,
  input  logic                            resolve_restore,
  output logic                            resolve_cancel,
  input  logic                            report_accept,
  input  logic                            report_ckpt,
  input  logic [2:0]                      report_tag,
  input  logic [45:0]                     compare_target,
  output table_read_t [TAGGED_TABLES-1:0] read_tables,
  output logic                            read_base_hit,
  output logic                            read_base_collision,
  output logic [1:0]                      read_base_confidence,
  output logic [7:0]                      read_chooser_entry,
  output logic                            read_chooser_collision,
  output logic [2:0]                      read_source,
  output logic                            read_split,
  output logic [2:0]                      read_kind_right,
  output logic                            read_base_right,
  output logic                            read_flushed,
  output logic                            read_ckpt,
  input  logic                            pending_valid,
  input  logic                            squash,
  input  logic [2:0]                      squash_tag,
  input  logic                            restore_before,
  input  logic                            flush_start,
  input  logic                            walk_busy_next,
  input  logic                            reload_pending_next,
  output logic                            request_ready,
  output logic                            report_ready
);

  logic [7:0]       record_live;
  logic [7:0][7:0]  record_older;
  logic [7:0]       record_flushed;
  logic [7:0]       record_ckpt;
  logic [7:0][8:0]  record_count;

  table_read_t [7:0][TAGGED_TABLES-1:0] stored_tables;
  base_read_t [7:0]                     stored_base;
  logic [7:0][7:0]                      stored_chooser_entry;
  logic [7:0]                           stored_chooser_collision;
  logic [7:0][2:0]                      stored_source;
  logic [7:0]                           stored_split;

  typedef struct packed {
    table_read_t [TAGGED_TABLES-1:0] tables;
    logic                            base_hit;
    logic                            base_collision;
    logic [1:0]                      base_confidence;
    logic [7:0]                      chooser_entry;
    logic                            chooser_collision;
    logic [2:0]                      source;
    logic                            split;
    logic [2:0]                      kind_right;
    logic                            base_right;
    logic                            flushed;
    logic                            ckpt;
    logic [7:0]                      older;
  } readout_t;

  localparam int LOAD_LIMIT = 24;
  localparam int READ_BITS = $bits(readout_t);
  localparam int SLICES = (READ_BITS + LOAD_LIMIT - 1) / LOAD_LIMIT;

  readout_t [7:0]  readable;
  readout_t        readout;
  logic [7:0]      full;
  logic [7:0]      full_except;
  logic            tag_left;

  logic [7:0]      free;
  logic [7:0]      lowest_free;
  logic [7:0]      allocate_onehot;
  logic [7:0]      resolve_onehot;
  logic [7:0]      report_onehot;
  logic [7:0]      younger;
  logic [7:0]      cancel_vector;
  logic [7:0]      live_next;
  logic [7:0]      ckpt_kept;
  logic [7:0]      ckpt_next;
  logic [7:0][8:0] count_next;
  logic [7:0][2:0] kind_right;
  logic [7:0]      base_right;
  logic            restore_accept;
  logic            slack_full;

  // lowest free tag, from registers only so that the accept joins last
  assign free = ~record_live;
  assign lowest_free = free & ~(free - 8'd1);

  always_comb begin
    allocate_tag = 3'd0;
    for (int r = 0; r < 8; r++) begin
      if (lowest_free[r])
        allocate_tag = allocate_tag | 3'(r);
    end
  end

  assign allocate_onehot = {8{request_accept}} & lowest_free;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      resolve_onehot[r] = resolve_accept & (resolve_tag == 3'(r));
      report_onehot[r] = report_accept & report_ckpt & (report_tag == 3'(r));
    end
  end

  // a squash in u2 frees every younger record
  assign younger = squash ? record_older[squash_tag] : 8'd0;
  assign live_next = (record_live | allocate_onehot) & ~resolve_onehot & ~younger;

  // a resolve is cancelled when its tag is free or younger than a restore in u1 or u2
  assign cancel_vector = free
                       | (pending_valid ? readout.older : 8'd0)
                       | younger;
  assign resolve_cancel = cancel_vector[resolve_tag];

  // checkpoint slack counts
  // a report taken at the allocating edge counts for the old owner
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic [8:0] count;
      count = record_count[r];
      count_next[r] = count;
      if (report_onehot[r])
        count_next[r] = 9'd1;
      else if (report_accept & record_ckpt[r] & ~count[8])
        count_next[r] = count + 9'd1;
    end
  end

  assign ckpt_kept = record_ckpt | report_onehot;
  assign ckpt_next = ckpt_kept & ~allocate_onehot;

  // A tag allocated at this edge has no checkpoint, so the request accept stays
  // out of this path. The resolve port is left out too and joins in the ready
  // registers below, because its pins arrive last.
  // the count reaches 256 at this edge from 255 or stays there, so no adder is in the path
  always_comb begin
    for (int r = 0; r < 8; r++)
      full[r] = record_live[r] & ~younger[r] & record_ckpt[r] & ~report_onehot[r]
              & ((record_count[r] == 9'd256) | (report_accept & (record_count[r] == 9'd255)));
    for (int r = 0; r < 8; r++)
      full_except[r] = |(full & ~(8'd1 << r));
  end

  assign slack_full = resolve_accept ? full_except[resolve_tag] : |full;

  // tag state
  always_ff @(posedge clk) begin
    if (reset) begin
      record_live <= '0;
      record_older <= '0;
      record_flushed <= '0;
      record_ckpt <= '0;
      record_count <= '0;
    end else begin
      record_live <= live_next;
      record_ckpt <= ckpt_next;
      record_count <= count_next;
      record_flushed <= flush_start ? 8'hFF : record_flushed & ~allocate_onehot;
      for (int r = 0; r < 8; r++)
        record_older[r] <= allocate_onehot[r] ? 8'd0 : record_older[r] | allocate_onehot;
    end
  end

  // fetch ready
  // an accepted resolve always frees its own tag
  assign restore_accept = resolve_accept & resolve_restore;
  assign tag_left = |(~(record_live | allocate_onehot) | younger) | resolve_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_ready <= 1'b0;
      report_ready <= 1'b0;
    end else begin
      request_ready <= ~walk_busy_next & ~reload_pending_next & ~restore_before & tag_left & ~restore_accept;
      report_ready <= ~walk_busy_next & ~restore_before & ~slack_full & ~restore_accept;
    end
  end

  // record contents, one clock gate each
  for (genvar r = 0; r < 8; r++) begin : g_record
    logic                            record_clk;
    table_read_t [TAGGED_TABLES-1:0] record_tables;
    logic [2:0][45:0]                record_kind_target;
    base_read_t                      record_base;
    logic [7:0]                      record_chooser_entry;
    logic                            record_chooser_collision;
    logic [2:0]                      record_source;
    logic                            record_split;

    itp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_tag == 3'(r))),
      .scan_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_tables <= write_tables;
      record_kind_target <= write_kind_target;
      record_base <= write_base;
      record_chooser_entry <= write_chooser_entry;
      record_chooser_collision <= write_chooser_collision;
      record_source <= write_source;
      record_split <= write_split;
    end

    assign stored_tables[r] = record_tables;
    assign stored_base[r] = record_base;
    assign stored_chooser_entry[r] = record_chooser_entry;
    assign stored_chooser_collision[r] = record_chooser_collision;
    assign stored_source[r] = record_source;
    assign stored_split[r] = record_split;

    // compared ahead of the read select to keep the select out of the u1 path
    for (genvar k = 0; k < 3; k++) begin : g_kind
      assign kind_right[r][k] = record_kind_target[k] == compare_target;
    end
    assign base_right[r] = record_base.target == compare_target;

    assign readable[r] = {stored_tables[r], stored_base[r].hit, stored_base[r].collision, stored_base[r].confidence,
                          stored_chooser_entry[r], stored_chooser_collision[r], stored_source[r], stored_split[r],
                          kind_right[r], base_right[r], record_flushed[r], record_ckpt[r], record_older[r]};
  end

  // update read
  // The tag of the resolve is held one-hot, one copy for each slice of the
  // readout, so that no select bit carries the whole record width.
  for (genvar g = 0; g < SLICES; g++) begin : read_slice
    localparam int LOW = g * LOAD_LIMIT;
    localparam int WIDTH = (READ_BITS - LOW < LOAD_LIMIT) ? READ_BITS - LOW : LOAD_LIMIT;

    (* keep *) logic [7:0] u0_read_select;
    logic [WIDTH-1:0] masked [8];
    logic [WIDTH-1:0] slice;

    (* keep *)
    always_ff @(posedge clk)
      u0_read_select <= 8'd1 << resolve_tag;

    for (genvar r = 0; r < 8; r++) begin : read_mask
      assign masked[r] = readable[r][LOW +: WIDTH] & {WIDTH{u0_read_select[r]}};
    end

    always_comb begin
      slice = '0;
      for (int r = 0; r < 8; r++)
        slice = slice | masked[r];
    end

    assign readout[LOW +: WIDTH] = slice;
  end

  assign read_tables = readout.tables;
  assign read_base_hit = readout.base_hit;
  assign read_base_collision = readout.base_collision;
  assign read_base_confidence = readout.base_confidence;
  assign read_chooser_entry = readout.chooser_entry;
  assign read_chooser_collision = readout.chooser_collision;
  assign read_source = readout.source;
  assign read_split = readout.split;
  assign read_kind_right = readout.kind_right;
  assign read_base_right = readout.base_right;
  assign read_flushed = readout.flushed;
  assign read_ckpt = readout.ckpt;

endmodule
