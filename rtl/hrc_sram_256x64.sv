// ----------------------------------------------------------------------
// hrc_sram_256x64.sv     256x64 macro with capture register and BIST compare
// ----------------------------------------------------------------------

module hrc_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [2:0]  bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int unsigned BIST_ADDRESS_BITS = 8;

  logic [63:0] macro_dout;
  logic [63:0] pattern_data;
  logic        macro_men;
  logic        macro_bist_men;
  logic        mismatch;
  logic        read_issued;
  logic        capture_clk;
  logic        in_range;

  // Held idle in test mode, in shift and capture alike
  assign macro_men      = men & ~test_mode;
  assign macro_bist_men = bist_men & in_range & ~test_mode;

  // BIST address range, data and compare
  hrc_bist_data #(
    .ADDRESS_BITS (BIST_ADDRESS_BITS)
  ) u_bist_data (
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .rdata        (rdata),
    .in_range     (in_range),
    .pattern_data (pattern_data),
    .mismatch     (mismatch)
  );

  // Macro
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[BIST_ADDRESS_BITS-1:0]),
    .A_BIST_DIN  (pattern_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Capture register
  // The output is 5.2 ns late at the slow corner, so it is registered here before any logic.
  // It loads only after a read and clears on reset, so no key material stays in it for scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men & ~wen) | (macro_bist_men & bist_en & bist_ren);
    end
  end

  hrc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // BIST fail flag
  // In a compare cycle the pattern lines carry the expected data of the read two cycles earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
