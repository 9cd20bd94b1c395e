module jubbah_itp
  import itp_pkg::*;
#(
  parameter int TAGGED_TABLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fetch_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] fetch_req_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fetch_stall,
  output logic        fetch_req_ready,
  input  logic        fetch_hist_valid,
  input  logic        fetch_hist_taken,
  input  logic [45:0] fetch_hist_target,
  input  logic        fetch_hist_call,
  input  logic        fetch_hist_return,
  input  logic        fetch_hist_ckpt,
  input  logic [2:0]  fetch_hist_tag,
  output logic        fetch_hist_ready,
  output logic        pred_valid,
  output logic        pred_hit,
  output logic [45:0] pred_target,
  output logic [2:0]  pred_tag,
  input  logic        res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] res_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [45:0] res_target,
  input  logic        res_mispredict,
  input  logic        res_kill,
  input  logic        res_train,
  input  logic [2:0]  res_tag,
  output logic        res_ready,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int MACROS = TAGGED_TABLES + 1;

  logic core_reset_n;
  logic apb_reset_n;
  logic reset;
  logic squash;
  logic stage_enable;
  logic s0_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  logic request_ready;
  logic report_ready;
  logic resolve_ready;
  logic request_accept;
  logic report_accept;
  logic resolve_accept;
  logic read_enable;

  logic        s0_valid;
  logic [45:0] s0_pc;
  logic [2:0]  s0_tag;
  logic [2:0]  allocate_tag;

  logic        report_valid;
  logic        report_taken;
  logic [45:0] report_target;
  logic        report_call;
  logic        report_return;
  logic        report_ckpt;
  logic [2:0]  report_tag;

  logic [TAGGED_TABLES-1:0][6:0]  index_fold;
  logic [TAGGED_TABLES-1:0][12:0] tag_fold;
  logic [3:0]                     ctrl;
  logic [9:0]                     chooser_index;

  table_read_t [TAGGED_TABLES-1:0] table_read;
  logic [TAGGED_TABLES-1:0][45:0]  table_target;
  logic [TAGGED_TABLES:0]          table_parity_error;
  base_read_t                      base_read;
  logic [7:0]                      chooser_entry;
  logic                            chooser_collision;
  logic [3:0][1:0]                 chooser_choice;

  logic                            record_write;
  logic [2:0]                      record_tag;
  table_read_t [TAGGED_TABLES-1:0] record_tables;
  logic [2:0][45:0]                record_kind_target;
  base_read_t                      record_base;
  logic [7:0]                      record_chooser_entry;
  logic                            record_chooser_collision;
  logic [2:0]                      record_source;
  logic                            record_split;
  logic                            parity_increment;

  logic                            resolve_cancel;
  logic [45:0]                     compare_target;
  table_read_t [TAGGED_TABLES-1:0] read_tables;
  logic                            read_base_hit;
  logic                            read_base_collision;
  logic [1:0]                      read_base_confidence;
  logic [7:0]                      read_chooser_entry;
  logic                            read_chooser_collision;
  logic [2:0]                      read_source;
  logic                            read_split;
  logic [2:0]                      read_kind_right;
  logic                            read_base_right;
  logic                            read_flushed;
  logic                            read_ckpt;
  logic                            pending_valid;
  logic                            restore_before;
  logic                            restore_valid;
  logic [2:0]                      restore_tag;

  logic flush_start;
  logic inject_load;
  logic reload_pending_next;
  logic walk_busy;
  logic walk_busy_next;

  logic [MACROS-1:0]       write_enable;
  logic [MACROS-1:0][6:0]  write_address;
  logic [MACROS-1:0][12:0] write_tag;
  logic [MACROS-1:0]       write_parity;
  logic [45:0]             write_target;
  logic [MACROS-1:0][1:0]  write_confidence;
  logic [MACROS-1:0][1:0]  write_useful;
  logic [MACROS-1:0][2:0]  write_groups;
  logic                    chooser_write_enable;
  logic [6:0]              chooser_write_address;
  logic [7:0]              chooser_write_entries;
  logic [7:0]              chooser_write_value;
  logic [3:0]              chooser_write_fields;

  // resets
  itp_reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  itp_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .raw_reset_n (apb_presetn),
    .scan_mode   (scan_mode),
    .reset_n     (apb_reset_n)
  );

  assign reset = ~core_reset_n;

  // ready outputs and transfers
  assign fetch_req_ready = request_ready & core_reset_n;
  assign fetch_hist_ready = report_ready & core_reset_n;
  assign res_ready = resolve_ready & core_reset_n;

  assign request_accept = fetch_req_valid & fetch_req_ready & ~fetch_stall;
  assign report_accept = fetch_hist_valid & fetch_hist_ready;
  assign resolve_accept = res_valid & res_ready;

  // stage clock gates
  // a reset or squash also opens the gates, so a stalled pipeline still clears
  assign stage_enable = ~fetch_stall | reset | squash;

  itp_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  itp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  itp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  itp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  itp_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  // request port
  always_ff @(posedge s0_clk) begin
    if (reset | squash)
      s0_valid <= 1'b0;
    else
      s0_valid <= request_accept;
    s0_pc <= fetch_req_pc[47:2];
    s0_tag <= allocate_tag;
  end

  // report port
  always_ff @(posedge clk) begin
    if (reset)
      report_valid <= 1'b0;
    else
      report_valid <= report_accept;
    report_taken <= fetch_hist_taken;
    report_target <= fetch_hist_target;
    report_call <= fetch_hist_call;
    report_return <= fetch_hist_return;
    report_ckpt <= fetch_hist_ckpt;
    report_tag <= fetch_hist_tag;
  end

  itp_history #(
    .TAGGED_TABLES (TAGGED_TABLES)
  ) u_history (
    .clk           (clk),
    .reset         (reset),
    .report_valid  (report_valid),
    .report_taken  (report_taken),
    .report_target (report_target),
    .report_call   (report_call),
    .report_return (report_return),
    .report_ckpt   (report_ckpt),
    .report_tag    (report_tag),
    .restore_valid (restore_valid),
    .restore_tag   (restore_tag),
    .index_fold    (index_fold),
    .tag_fold      (tag_fold)
  );

  // table reads
  assign read_enable = s0_valid & ~fetch_stall;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_table
    localparam kind_t KIND = table_kind(TAGGED_TABLES, t);

    logic [6:0]  index;
    logic [12:0] tag;

    itp_hash u_hash (
      .word       (s0_pc),
      .index_fold (index_fold[t]),
      .tag_fold   (tag_fold[t]),
      .index      (index),
      .tag        (tag)
    );

    itp_table u_table (
      .clk              (clk),
      .s1_clk           (s1_clk),
      .s2_clk           (s2_clk),
      .read_enable      (read_enable),
      .read_index       (index),
      .read_tag         (tag),
      .read_allowed     (ctrl[0] & ~ctrl[1 + KIND]),
      .write_enable     (write_enable[t]),
      .write_address    (write_address[t]),
      .write_tag        (write_tag[t]),
      .write_parity     (write_parity[t]),
      .write_target     (write_target),
      .write_confidence (write_confidence[t]),
      .write_useful     (write_useful[t]),
      .write_groups     (write_groups[t]),
      .hit              (table_read[t].hit),
      .parity_error     (table_parity_error[t]),
      .collision        (table_read[t].collision),
      .index            (table_read[t].index),
      .tag              (table_read[t].tag),
      .target           (table_target[t]),
      .confidence       (table_read[t].confidence),
      .useful           (table_read[t].useful)
    );
  end

  logic [6:0]  base_index;
  logic [12:0] base_tag;

  itp_hash u_base_hash (
    .word       (s0_pc),
    .index_fold (7'd0),
    .tag_fold   (13'd0),
    .index      (base_index),
    .tag        (base_tag)
  );

  // the base row index and tag come from res_pc at update, so they are not kept
  itp_table u_base (
    .clk              (clk),
    .s1_clk           (s1_clk),
    .s2_clk           (s2_clk),
    .read_enable      (read_enable),
    .read_index       (base_index),
    .read_tag         (base_tag),
    .read_allowed     (ctrl[0]),
    .write_enable     (write_enable[TAGGED_TABLES]),
    .write_address    (write_address[TAGGED_TABLES]),
    .write_tag        (write_tag[TAGGED_TABLES]),
    .write_parity     (write_parity[TAGGED_TABLES]),
    .write_target     (write_target),
    .write_confidence (write_confidence[TAGGED_TABLES]),
    .write_useful     (write_useful[TAGGED_TABLES]),
    .write_groups     (write_groups[TAGGED_TABLES]),
    .hit              (base_read.hit),
    .parity_error     (table_parity_error[TAGGED_TABLES]),
    .collision        (base_read.collision),
    /* verilator lint_off PINCONNECTEMPTY */
    .index            (),
    .tag              (),
    .target           (base_read.target),
    .confidence       (base_read.confidence),
    .useful           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign chooser_index = fold10(s0_pc);

  itp_chooser u_chooser (
    .clk           (clk),
    .s1_clk        (s1_clk),
    .s2_clk        (s2_clk),
    .read_enable   (read_enable),
    .read_address  (chooser_index[9:3]),
    .read_entry    (chooser_index[2:0]),
    .write_enable  (chooser_write_enable),
    .write_address (chooser_write_address),
    .write_entries (chooser_write_entries),
    .write_value   (chooser_write_value),
    .write_fields  (chooser_write_fields),
    .collision     (chooser_collision),
    .entry         (chooser_entry),
    .choice        (chooser_choice)
  );

  // choice and prediction registers
  itp_select #(
    .TAGGED_TABLES (TAGGED_TABLES)
  ) u_select (
    .s1_clk                   (s1_clk),
    .s2_clk                   (s2_clk),
    .s3_clk                   (s3_clk),
    .s4_clk                   (s4_clk),
    .reset                    (reset),
    .squash                   (squash),
    .fetch_stall              (fetch_stall),
    .s0_valid                 (s0_valid),
    .s0_tag                   (s0_tag),
    .table_read               (table_read),
    .table_target             (table_target),
    .table_parity_error       (table_parity_error),
    .base_read                (base_read),
    .chooser_entry            (chooser_entry),
    .chooser_collision        (chooser_collision),
    .chooser_choice           (chooser_choice),
    .pred_valid               (pred_valid),
    .pred_hit                 (pred_hit),
    .pred_target              (pred_target),
    .pred_tag                 (pred_tag),
    .record_write             (record_write),
    .record_tag               (record_tag),
    .record_tables            (record_tables),
    .record_kind_target       (record_kind_target),
    .record_base              (record_base),
    .record_chooser_entry     (record_chooser_entry),
    .record_chooser_collision (record_chooser_collision),
    .record_source            (record_source),
    .record_split             (record_split),
    .parity_increment         (parity_increment)
  );

  itp_records #(
    .TAGGED_TABLES (TAGGED_TABLES)
  ) u_records (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .request_accept          (request_accept),
    .allocate_tag            (allocate_tag),
    .write_valid             (record_write),
    .write_tag               (record_tag),
    .write_tables            (record_tables),
    .write_kind_target       (record_kind_target),
    .write_base              (record_base),
    .write_chooser_entry     (record_chooser_entry),
    .write_chooser_collision (record_chooser_collision),
    .write_source            (record_source),
    .write_split             (record_split),
    .resolve_accept          (resolve_accept),
    .resolve_tag             (res_tag),
    .resolve_restore         (res_mispredict | res_kill),
    .resolve_cancel          (resolve_cancel),
    .report_accept           (report_accept),
    .report_ckpt             (fetch_hist_ckpt),
    .report_tag              (fetch_hist_tag),
    .compare_target          (compare_target),
    .read_tables             (read_tables),
    .read_base_hit           (read_base_hit),
    .read_base_collision     (read_base_collision),
    .read_base_confidence    (read_base_confidence),
    .read_chooser_entry      (read_chooser_entry),
    .read_chooser_collision  (read_chooser_collision),
    .read_source             (read_source),
    .read_split              (read_split),
    .read_kind_right         (read_kind_right),
    .read_base_right         (read_base_right),
    .read_flushed            (read_flushed),
    .read_ckpt               (read_ckpt),
    .pending_valid           (pending_valid),
    .squash                  (squash),
    .squash_tag              (restore_tag),
    .restore_before          (restore_before),
    .flush_start             (flush_start),
    .walk_busy_next          (walk_busy_next),
    .reload_pending_next     (reload_pending_next),
    .request_ready           (request_ready),
    .report_ready            (report_ready)
  );

  itp_update #(
    .TAGGED_TABLES (TAGGED_TABLES)
  ) u_update (
    .clk                    (clk),
    .reset                  (reset),
    .resolve_accept         (resolve_accept),
    .res_word               (res_pc[47:2]),
    .res_target             (res_target),
    .res_mispredict         (res_mispredict),
    .res_kill               (res_kill),
    .res_train              (res_train),
    .res_tag                (res_tag),
    .resolve_cancel         (resolve_cancel),
    .resolve_ready          (resolve_ready),
    .compare_target         (compare_target),
    .read_tables            (read_tables),
    .read_base_hit          (read_base_hit),
    .read_base_collision    (read_base_collision),
    .read_base_confidence   (read_base_confidence),
    .read_chooser_entry     (read_chooser_entry),
    .read_chooser_collision (read_chooser_collision),
    .read_source            (read_source),
    .read_split             (read_split),
    .read_kind_right        (read_kind_right),
    .read_base_right        (read_base_right),
    .read_flushed           (read_flushed),
    .read_ckpt              (read_ckpt),
    .pending_valid          (pending_valid),
    .restore_before         (restore_before),
    .ctrl                   (ctrl),
    .flush_start            (flush_start),
    .inject_load            (inject_load),
    .reload_pending_next    (reload_pending_next),
    .walk_busy              (walk_busy),
    .walk_busy_next         (walk_busy_next),
    .squash                 (squash),
    .restore_valid          (restore_valid),
    .restore_tag            (restore_tag),
    .write_enable           (write_enable),
    .write_address          (write_address),
    .write_tag              (write_tag),
    .write_parity           (write_parity),
    .write_target           (write_target),
    .write_confidence       (write_confidence),
    .write_useful           (write_useful),
    .write_groups           (write_groups),
    .chooser_write_enable   (chooser_write_enable),
    .chooser_write_address  (chooser_write_address),
    .chooser_write_entries  (chooser_write_entries),
    .chooser_write_value    (chooser_write_value),
    .chooser_write_fields   (chooser_write_fields)
  );

  itp_apb u_apb (
    .clk                 (clk),
    .reset               (reset),
    .apb_pclk            (apb_pclk),
    .apb_reset           (~apb_reset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .ctrl                (ctrl),
    .flush_start         (flush_start),
    .inject_load         (inject_load),
    .reload_pending_next (reload_pending_next),
    .walk_busy           (walk_busy),
    .parity_increment    (parity_increment)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
