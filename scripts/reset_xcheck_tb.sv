`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CONTROLS = 7;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic core_known = 1'b0;
  logic apb_known = 1'b0;
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;

  logic fetch_req_valid;
  logic fetch_stall;
  logic fetch_hist_valid;
  logic res_valid;
  logic apb_psel;
  logic apb_penable;
  logic fetch_req_ready;
  logic fetch_hist_ready;
  logic pred_valid;
  logic pred_hit;
  logic [45:0] pred_target;
  logic [2:0] pred_tag;
  logic res_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  always #0.588 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Valid and stall inputs are unknown while their domain is in reset and
  // low afterwards. Every data input stays unknown throughout.
  assign fetch_req_valid = core_known ? 1'b0 : 1'bx;
  assign fetch_stall = core_known ? 1'b0 : 1'bx;
  assign fetch_hist_valid = core_known ? 1'b0 : 1'bx;
  assign res_valid = core_known ? 1'b0 : 1'bx;
  assign apb_psel = apb_known ? 1'b0 : 1'bx;
  assign apb_penable = apb_known ? 1'b0 : 1'bx;

  jubbah_itp dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_pc      ('x),
    .fetch_stall       (fetch_stall),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_hist_valid  (fetch_hist_valid),
    .fetch_hist_taken  (1'bx),
    .fetch_hist_target ('x),
    .fetch_hist_call   (1'bx),
    .fetch_hist_return (1'bx),
    .fetch_hist_ckpt   (1'bx),
    .fetch_hist_tag    ('x),
    .fetch_hist_ready  (fetch_hist_ready),
    .pred_valid        (pred_valid),
    .pred_hit          (pred_hit),
    .pred_target       (pred_target),
    .pred_tag          (pred_tag),
    .res_valid         (res_valid),
    .res_pc            ('x),
    .res_target        ('x),
    .res_mispredict    (1'bx),
    .res_kill          (1'bx),
    .res_train         (1'bx),
    .res_tag           ('x),
    .res_ready         (res_ready),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (1'bx),
    .apb_paddr         ('x),
    .apb_pwdata        ('x),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('x),
    .scan_out          (scan_out)
  );

  // unknown samples of each control output
  string names [CONTROLS] = '{"fetch_req_ready", "fetch_hist_ready", "res_ready", "pred_valid", "pred_hit",
                              "apb_pready", "apb_pslverr"};
  int unknown [CONTROLS];
  int samples [CONTROLS];
  real first_unknown [CONTROLS];
  int ready_rises = 0;
  logic ready_before = 1'b0;

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      sample(0, fetch_req_ready);
      sample(1, fetch_hist_ready);
      sample(2, res_ready);
      sample(3, pred_valid);
      sample(4, pred_hit);
      if (fetch_req_ready === 1'b1 && ready_before !== 1'b1)
        ready_rises++;
      ready_before = fetch_req_ready;
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      sample(5, apb_pready);
      sample(6, apb_pslverr);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      samples[index] = 0;
    end

    // power-up with both resets, checked from the second edge of each clock
    fork
      begin
        core_cycles(2);
        core_checking = 1'b1;
      end
      begin
        apb_cycles(2);
        apb_checking = 1'b1;
      end
    join
    apb_cycles(4);
    #3.1;
    rst_n = 1'b1;
    core_known = 1'b1;
    apb_presetn = 1'b1;
    apb_known = 1'b1;
    core_cycles(600);
    $display("PHASE power-up ready_rises %0d", ready_rises);

    // core reset alone, asserted between edges
    #0.3;
    rst_n = 1'b0;
    core_known = 1'b0;
    core_cycles(10);
    #0.3;
    rst_n = 1'b1;
    core_known = 1'b1;
    core_cycles(600);
    $display("PHASE core ready_rises %0d", ready_rises);

    // register reset alone
    #2.2;
    apb_presetn = 1'b0;
    apb_known = 1'b0;
    apb_cycles(3);
    #2.2;
    apb_presetn = 1'b1;
    apb_known = 1'b1;
    core_cycles(600);
    $display("PHASE apb ready_rises %0d", ready_rises);

    foreach (names[index])
      $display("OUTPUT %s samples %0d unknown %0d first %0.3f", names[index], samples[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
    $display("DONE");
    $finish;
  end

endmodule
