module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched_clk;

  sg13g2_slgcp_1 gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(latched_clk)
  );

  // the kit has one gate size, so the registers are driven through a buffer
  sg13g2_buf_8 driver (
    .A(latched_clk),
    .X(gated_clk)
  );

endmodule
