// ----------------------------------------------------------------------
// hrc_key_store.sv     round-key banks and third-unit key cache
// ----------------------------------------------------------------------

module hrc_key_store #(
  parameter int ROUND_UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // engine reads
  input  logic [1:0]            read_enable,
  input  logic [1:0][5:0]       read_address,
  output logic [1:0][127:0]     bank_key,
  input  logic [1:0]            cache_stream,
  input  logic [1:0]            cache_index,
  output logic [127:0]          cache_key,

  // expander writes
  input  logic                  write_enable,
  input  logic                  write_bank,
  input  logic [5:0]            write_address,
  input  logic [127:0]          write_data,
  input  logic                  cache_write,
  input  logic [1:0]            cache_write_stream,
  input  logic [1:0]            cache_write_index,

  // BIST
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [2:0]            bist_pattern,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // Bank 0 is macros K0 (upper half) and K2 (lower half), bank 1 is K1 and
  // K3. The access of each bank is registered, because the macro samples
  // its inputs directly. Write data comes straight from the expander, which
  // holds it through the macro cycle.

  logic [1:0]       bank_men;
  logic [1:0]       bank_wen;
  logic [1:0][5:0]  bank_address;
  logic [3:0][63:0] macro_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write_enable && (write_bank == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b]     <= 1'b0;
        bank_wen[b]     <= 1'b0;
        bank_address[b] <= 6'd0;
      end else begin
        bank_men[b] <= bank_write || read_enable[b];
        bank_wen[b] <= bank_write;
        if (bank_write) begin
          bank_address[b] <= write_address;
        end else if (read_enable[b]) begin
          bank_address[b] <= read_address[b];
        end
      end
    end

    hrc_sram_64x64 upper (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .men          (bank_men[b]),
      .wen          (bank_wen[b]),
      .addr         (bank_address[b]),
      .wdata        (write_data[127:64]),
      .rdata        (macro_rdata[b]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );

    hrc_sram_64x64 lower (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .men          (bank_men[b]),
      .wen          (bank_wen[b]),
      .addr         (bank_address[b]),
      .wdata        (write_data[63:0]),
      .rdata        (macro_rdata[b + 2]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b + 2])
    );

    assign bank_key[b] = {macro_rdata[b], macro_rdata[b + 2]};
  end

  // ----------------------------------------------------------------------
  // Third-unit cache
  // ----------------------------------------------------------------------

  // Rounds 3, 6 and 9 of each stream, read in the loop cycle itself

  if (ROUND_UNITS == 3) begin : g_cache
    logic [8:0][127:0] cache;

    for (genvar s = 0; s < 3; s++) begin : g_stream
      for (genvar i = 0; i < 3; i++) begin : g_entry
        logic         entry_clk;
        logic [127:0] entry;

        hrc_clock_gate entry_gate (
          .clk         (clk),
          .enable      (cache_write && (cache_write_stream == 2'(s)) && (cache_write_index == 2'(i))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
          if (!rst_n) begin
            entry <= '0;
          end else begin
            entry <= write_data;
          end
        end

        assign cache[3*s + i] = entry;
      end
    end

    always_comb begin
      cache_key = '0;
      for (int s = 0; s < 3; s++) begin
        for (int i = 0; i < 3; i++) begin
          if ((cache_stream == 2'(s)) && (cache_index == 2'(i))) begin
            cache_key = cache[3*s + i];
          end
        end
      end
    end
  end else begin : g_no_cache
    assign cache_key = '0;
  end

endmodule
