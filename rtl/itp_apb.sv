module itp_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_pclk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [3:0]  ctrl,
  output logic        flush_start,
  output logic        inject_load,
  output logic        reload_pending_next,
  input  logic        walk_busy,
  input  logic        parity_increment
);

  localparam logic [5:0] OFFSET_CTRL = 6'h0;
  localparam logic [5:0] OFFSET_FLUSH = 6'h1;
  localparam logic [5:0] OFFSET_STATUS = 6'h2;
  localparam logic [5:0] OFFSET_ERRINJ = 6'h3;

  // pclk side
  logic [3:0]  apb_ctrl;
  logic        apb_request;
  logic [5:0]  apb_word;
  logic        apb_reload_due;
  logic        apb_ready;
  logic [31:0] apb_read_data;
  logic        apb_error;

  logic        acknowledge_sync;
  logic        reload_sync;
  logic        busy_sync;
  logic [7:0]  parity_sync;
  logic [7:0]  parity_errors;
  logic [5:0]  offset;
  logic        idle;
  logic        decide;
  logic        complete;
  logic        access_error;
  logic        starts_handshake;
  logic [31:0] register_value;

  // clk side
  logic       core_request_seen;
  logic       core_reload_pending;
  logic [3:0] core_ctrl;
  logic [7:0] core_parity_count;
  logic       request_sync;
  logic       load;
  logic [7:0] parity_binary;

  assign offset = apb_paddr[7:2];
  assign idle = ~apb_request & ~acknowledge_sync;
  assign access_error = (offset > OFFSET_ERRINJ) | (apb_pwrite & (offset == OFFSET_STATUS));
  assign starts_handshake = apb_pwrite & ~access_error
                          & ((offset == OFFSET_CTRL) | (((offset == OFFSET_FLUSH) | (offset == OFFSET_ERRINJ)) & apb_pwdata[0]));

  // the ready for the next cycle is decided in setup and in every waited access phase
  assign decide = apb_psel & (~apb_penable | ~apb_ready);
  assign complete = apb_psel & apb_penable & apb_pready;

  always_comb begin
    for (int b = 0; b < 8; b++)
      parity_errors[b] = ^(parity_sync >> b);
  end

  always_comb begin
    case (offset)
      OFFSET_CTRL: register_value = {28'd0, apb_ctrl};
      OFFSET_STATUS: register_value = {16'd0, parity_errors, 6'd0, ~idle, busy_sync};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apb_ready <= 1'b0;
      apb_read_data <= 32'd0;
      apb_error <= 1'b0;
    end else if (decide & (~starts_handshake | idle)) begin
      apb_ready <= 1'b1;
      apb_read_data <= apb_pwrite ? 32'd0 : register_value & {32{~access_error}};
      apb_error <= access_error;
    end else begin
      apb_ready <= 1'b0;
      apb_read_data <= 32'd0;
      apb_error <= 1'b0;
    end
  end

  assign apb_pready = apb_ready & ~apb_reset;
  assign apb_prdata = apb_read_data;
  assign apb_pslverr = apb_error;

  // held word and four-phase request
  // every word carries the current CTRL, so any handshake also answers a reload
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apb_ctrl <= 4'b0001;
      apb_request <= 1'b0;
      apb_word <= 6'b000000;
      apb_reload_due <= 1'b1;
    end else if (complete & starts_handshake) begin
      apb_request <= 1'b1;
      apb_reload_due <= 1'b0;
      if (offset == OFFSET_CTRL) begin
        apb_ctrl <= apb_pwdata[3:0];
        apb_word <= {2'b00, apb_pwdata[3:0]};
      end else begin
        apb_word <= {offset == OFFSET_ERRINJ, offset == OFFSET_FLUSH, apb_ctrl};
      end
    end else if (idle & (apb_reload_due | reload_sync) & ~(apb_psel & starts_handshake)) begin
      apb_request <= 1'b1;
      apb_word <= {2'b00, apb_ctrl};
      apb_reload_due <= 1'b0;
    end else if (apb_request & acknowledge_sync) begin
      apb_request <= 1'b0;
    end
  end

  itp_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (request_sync),
    .data_out (acknowledge_sync)
  );

  itp_sync u_reload_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (core_reload_pending),
    .data_out (reload_sync)
  );

  itp_sync u_busy_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (walk_busy),
    .data_out (busy_sync)
  );

  for (genvar b = 0; b < 8; b++) begin : g_parity_sync
    itp_sync u_sync (
      .clk      (apb_pclk),
      .reset    (apb_reset),
      .data_in  (core_parity_count[b]),
      .data_out (parity_sync[b])
    );
  end

  // load the word on the rising request
  itp_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (apb_request),
    .data_out (request_sync)
  );

  assign load = request_sync & ~core_request_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_request_seen <= 1'b0;
      core_reload_pending <= 1'b1;
      core_ctrl <= 4'b0001;
    end else begin
      core_request_seen <= request_sync;
      if (load) begin
        core_reload_pending <= 1'b0;
        core_ctrl <= apb_word[3:0];
      end
    end
  end

  // commands in a word loaded during a reload are dropped
  assign flush_start = load & apb_word[4] & ~core_reload_pending;
  assign inject_load = load & apb_word[5] & ~core_reload_pending;
  assign reload_pending_next = core_reload_pending & ~load;
  assign ctrl = core_ctrl;

  // parity error count in gray code, saturating
  always_comb begin
    for (int b = 0; b < 8; b++)
      parity_binary[b] = ^(core_parity_count >> b);
  end

  always_ff @(posedge clk) begin
    if (reset)
      core_parity_count <= 8'd0;
    else if (parity_increment & (parity_binary != 8'hFF))
      core_parity_count <= (parity_binary + 8'd1) ^ ((parity_binary + 8'd1) >> 1);
  end

endmodule
