// ----------------------------------------------------------------------
// hrc_clock_gate.sv     integrated clock gate with test enable
// ----------------------------------------------------------------------

module hrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell kept as an instance so that simulation sees its latch timing
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
