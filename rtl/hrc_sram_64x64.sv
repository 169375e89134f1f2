// ----------------------------------------------------------------------
// hrc_sram_64x64.sv     64x64 macro with capture register and BIST compare
// ----------------------------------------------------------------------

module hrc_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [5:0]  addr,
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

  localparam int unsigned BIST_ADDRESS_BITS = 6;

  logic [63:0]                  macro_dout;
  logic [63:0]                  pattern_data;
  logic                         macro_men;
  logic                         macro_bist_en;
  logic                         macro_bist_men;
  logic                         macro_bist_wen;
  logic                         macro_bist_ren;
  logic [BIST_ADDRESS_BITS-1:0] macro_bist_addr;
  logic                         read_issued;
  logic                         capture_clk;

  // Held idle in test mode, in shift and capture alike
  assign macro_men = men & ~test_mode;

  // BIST registers, data and compare
  hrc_bist_port #(
    .ADDRESS_BITS (BIST_ADDRESS_BITS)
  ) u_bist_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .macro_en     (macro_bist_en),
    .macro_men    (macro_bist_men),
    .macro_wen    (macro_bist_wen),
    .macro_ren    (macro_bist_ren),
    .macro_addr   (macro_bist_addr),
    .pattern_data (pattern_data),
    .rdata        (rdata),
    .bist_fail    (bist_fail)
  );

  // Macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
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
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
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
      read_issued <= (macro_men & ~wen) | (macro_bist_men & macro_bist_en & macro_bist_ren);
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

endmodule
