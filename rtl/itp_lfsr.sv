module itp_lfsr (
  input  logic        clk,
  input  logic        reset,
  input  logic        step,
  output logic [15:0] value
);

  always_ff @(posedge clk) begin
    if (reset)
      value <= 16'hACE1;
    else if (step)
      value <= (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
  end

endmodule
