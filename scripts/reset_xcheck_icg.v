`timescale 1ns / 1ps

// The flops of the RTL take a rising edge from 0 to X as a clock edge, which
// hides an unknown enable. The model therefore reports every rising clock
// edge at which its latched enable is unknown while the testbench checks.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

  always @(posedge CLK)
    if (reset_xcheck_tb.core_checking && $isunknown(enable_latch))
      $display("UNKNOWN_ENABLE %m at %0.3f ns", $realtime);
endmodule
