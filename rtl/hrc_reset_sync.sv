// ----------------------------------------------------------------------
// hrc_reset_sync.sv     reset with asynchronous assertion, synchronous release
// ----------------------------------------------------------------------

module hrc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the flop resets straight from the port
  assign rst_n = test_mode ? async_rst_n : released;

endmodule
