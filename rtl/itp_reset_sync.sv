module itp_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // scan shift drives the reset straight from its pin
  assign reset_n = scan_mode ? raw_reset_n : sync_second;

endmodule
