// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v     clock gate model for Liberty-based netlists
// ----------------------------------------------------------------------

// Yosys builds no model from the clock_gating_integrated_cell group, so the
// cell is written from its Liberty statetable: a latch open while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
