// ----------------------------------------------------------------------
// hrc_bist_data.sv     BIST address range, data pattern and compare
// ----------------------------------------------------------------------

module hrc_bist_data #(
  parameter int unsigned ADDRESS_BITS = 8
) (
  input  logic [7:0]  bist_addr,
  input  logic [2:0]  bist_pattern,
  input  logic [63:0] rdata,
  output logic        in_range,
  output logic [63:0] pattern_data,
  output logic        mismatch
);

  logic [63:0] background;

  // The controller sweeps 256 words, and a smaller macro takes only the
  // lowest of them.
  assign in_range = (bist_addr >> ADDRESS_BITS) == 8'd0;

  // Data background
  always_comb begin
    case (bist_pattern[1:0])
      2'd0:    background = '0;
      2'd1:    background = {32{2'b01}};
      2'd2:    background = {16{4'b0011}};
      default: background = {8{8'b0000_1111}};
    endcase
  end

  assign pattern_data = background ^ {64{bist_pattern[2]}};

  // Compare
  assign mismatch = |(rdata ^ pattern_data);

endmodule
