// ----------------------------------------------------------------------
// scan_shift_tb.sv     shift through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 50.0;
  localparam int      EXTRA_BITS   = 256;
  localparam int      MAX_BITS     = 4096;
  localparam int      SHOWN_ERRORS = 10;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        up_valid = 1'b0;
  logic        up_ready;
  logic [31:0] up_data = '0;
  logic        up_sof = 1'b0;
  logic        dn0_valid;
  logic        dn0_ready = 1'b0;
  logic [31:0] dn0_data;
  logic        dn0_sof;
  logic        dn1_valid;
  logic        dn1_ready = 1'b0;
  logic [31:0] dn1_data;
  logic        dn1_sof;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fuse_req;
  logic [1:0]  fuse_addr;
  logic        fuse_ack = 1'b0;
  logic [31:0] fuse_rdata = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  hrc_cipher dut (
`include "dut_ports.svh"
  );

  // Both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // ----------------------------------------------------------------------
  // Test mode rules, sampled every nanosecond
  // ----------------------------------------------------------------------

  int rule_errors = 0;
  int rule_samples = 0;

  initial begin
    forever begin
      #1;
      if (test_mode) begin
        rule_samples++;
        if (fuse_req !== 1'b0) begin
          rule_errors++;
          if (rule_errors <= SHOWN_ERRORS) $display("FAIL %0.1f ns: fuse_req is %b in test mode", $realtime, fuse_req);
        end
        if (macro_men !== '0 || macro_bist_men !== '0) begin
          rule_errors++;
          if (rule_errors <= SHOWN_ERRORS) begin
            $display("FAIL %0.1f ns: macro access in test mode, A_MEN %b, A_BIST_MEN %b", $realtime, macro_men,
                     macro_bist_men);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  bit stream [CHAIN_COUNT][MAX_BITS];
  int matched [CHAIN_COUNT];
  int shift_errors = 0;
  int longest = 0;
  int shift_cycles;
  int seed = 1;
  bit expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      matched[chain] = 0;
    end
    shift_cycles = longest + EXTRA_BITS;
    if (shift_cycles > MAX_BITS) begin
      $display("FAIL longest chain %0d does not fit the pattern store", longest);
      $finish;
    end

    // Reset on entry to test mode, longer than both minimum lengths
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;

    // Each bit leaves a chain exactly its length of edges after it entered
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            shift_errors++;
            if (shift_errors <= SHOWN_ERRORS) begin
              $display("FAIL shift cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain],
                       expected);
            end
          end
        end
        stream[chain][cycle] = 1'($urandom);
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits out in order", chain, CHAIN_LENGTH[chain], matched[chain],
               shift_cycles - CHAIN_LENGTH[chain]);
    end
    $display("shift: %0d cycles at %0.0f ns, %0d errors", shift_cycles, SHIFT_PERIOD, shift_errors);

    // Capture from the random state, then shift again
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    $display("capture: %0d test mode samples, %0d rule errors", rule_samples, rule_errors);

    if (shift_errors == 0 && rule_errors == 0 && rule_samples > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(SHIFT_PERIOD * (MAX_BITS + 100));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
