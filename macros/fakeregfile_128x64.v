module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] memory [0:127];
  reg [63:0] rdata_out;
  integer bit_number;

  // a same-row write at this edge leaves the read undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_number = 0; bit_number < 64; bit_number = bit_number + 1) begin
        if (wmask_in[bit_number])
          memory[waddr_in][bit_number] <= wdata_in[bit_number];
      end
    end
  end

endmodule
