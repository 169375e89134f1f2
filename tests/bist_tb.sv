// ----------------------------------------------------------------------
// bist_tb.sv     memory BIST run over all ten macros
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bist_tb;

  localparam realtime CLK_PERIOD     = 7.142;
  localparam realtime REG_CLK_PERIOD = 20.0;
  localparam int      RUN_CYCLES     = 11000;
  localparam int      SYNC_CYCLES    = 3;
  localparam int      MARCH_WRITES   = 5;
  localparam int      MARCH_READS    = 5;
  localparam int      BACKGROUNDS    = 4;
  localparam int      SHOWN_ERRORS   = 10;
  localparam logic [15:0] BIST_STATUS = 16'h000C;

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
  logic        dn0_ready = 1'b1;
  logic [31:0] dn0_data;
  logic        dn0_sof;
  logic        dn1_valid;
  logic        dn1_ready = 1'b1;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  logic        fault_on = 1'b0;
  int          fault_macro = -1;
  int          fault_address = 0;
  int          fault_bit = 0;
  logic        fault_value = 1'b1;

  `include "bist_macros.svh"

  hrc_cipher dut (
`include "dut_ports.svh"
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Fuse bank answering every request
  always @(posedge clk) begin
    fuse_ack <= fuse_req;
    fuse_rdata <= {8'hA5, 22'h0, fuse_addr};
  end

  // ----------------------------------------------------------------------
  // Macro pins at every clock edge
  // ----------------------------------------------------------------------

  int   writes [MACRO_COUNT][256];
  int   reads [MACRO_COUNT][256];
  int   enabled_cycles [MACRO_COUNT];
  logic last_enable [MACRO_COUNT];
  logic last_access [MACRO_COUNT];
  logic access;
  int   pin_errors = 0;

  initial begin
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      enabled_cycles[macro] = 0;
      last_enable[macro] = 1'b0;
      last_access[macro] = 1'b0;
      for (int address = 0; address < 256; address++) begin
        writes[macro][address] = 0;
        reads[macro][address] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < MACRO_COUNT; macro++) begin
        access = macro_men[macro] | macro_bist_men[macro];
        if (macro_bist_en[macro]) begin
          enabled_cycles[macro]++;
          if (macro_men[macro]) begin
            pin_errors++;
            if (pin_errors <= SHOWN_ERRORS) $display("FAIL %0.1f ns: A_MEN with A_BIST_EN at %s", $realtime, macro_name(macro));
          end
          if (macro_bist_men[macro] && macro_bist_wen[macro]) begin
            writes[macro][macro_bist_addr[macro]]++;
          end else if (macro_bist_men[macro] && macro_bist_ren[macro]) begin
            reads[macro][macro_bist_addr[macro]]++;
          end
        end else if (macro_bist_men[macro]) begin
          pin_errors++;
          if (pin_errors <= SHOWN_ERRORS) $display("FAIL %0.1f ns: A_BIST_MEN without A_BIST_EN at %s", $realtime, macro_name(macro));
        end
        // The macro takes no access in the cycle before and after A_BIST_EN changes
        if (macro_bist_en[macro] !== last_enable[macro] && (access || last_access[macro])) begin
          pin_errors++;
          if (pin_errors <= SHOWN_ERRORS) $display("FAIL %0.1f ns: access next to an A_BIST_EN change at %s", $realtime, macro_name(macro));
        end
        last_enable[macro] = macro_bist_en[macro];
        last_access[macro] = access;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  int          errors = 0;
  int          cycles = 0;
  int          flags = 0;
  logic [31:0] status;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    check(reg_ack === 1'b1, $sformatf("no reg_ack for a read of 0x%04h", address));
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_on = 1'b1;
      $display("fault: %s word %0d bit %0d stuck at %b", macro_name(fault_macro), fault_address, fault_bit,
               fault_value);
    end

    // Both resets, longer than their minimum lengths
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Run
    bist_en = 1'b1;
    while (bist_done !== 1'b1 && cycles < RUN_CYCLES + SYNC_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    check(bist_done === 1'b1, $sformatf("bist_done not raised within %0d cycles", RUN_CYCLES + SYNC_CYCLES));
    $display("run: bist_done after %0d cycles, bist_fail %b", cycles, bist_fail);
    check(bist_fail === fault_on, $sformatf("bist_fail is %b with fault %b", bist_fail, fault_on));
    bist_en = 1'b0;
    repeat (10) @(negedge clk);
    check(bist_done === 1'b1 && bist_fail === fault_on, "bist_done and bist_fail not held");

    // Fail flags
    read_register(BIST_STATUS, status);
    $display("BIST_STATUS 0x%08h", status);
    check(status[0] === 1'b1 && status[1] === fault_on, "BIST_STATUS done and fail bits wrong");
    for (int bit_index = 16; bit_index < 26; bit_index++) flags += int'(status[bit_index]);
    check(flags == int'(fault_on), $sformatf("%0d fail flags set with fault %b", flags, fault_on));
    if (fault_on && MACRO_FLAG[fault_macro] >= 0) begin
      check(status[MACRO_FLAG[fault_macro]] === 1'b1, $sformatf("flag %0d of the faulty macro not set",
                                                                MACRO_FLAG[fault_macro]));
    end

    // March accesses of every macro
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      int wrong;
      int total_writes;
      int total_reads;
      wrong = 0;
      total_writes = 0;
      total_reads = 0;
      for (int address = 0; address < 256; address++) begin
        total_writes += writes[macro][address];
        total_reads += reads[macro][address];
        if (address < MACRO_DEPTH[macro]) begin
          if (writes[macro][address] != MARCH_WRITES * BACKGROUNDS || reads[macro][address] != MARCH_READS * BACKGROUNDS) wrong++;
        end else if (writes[macro][address] != 0 || reads[macro][address] != 0) begin
          wrong++;
        end
      end
      $display("macro %s: A_BIST_EN %0d cycles, %0d writes, %0d reads", macro_name(macro), enabled_cycles[macro],
               total_writes, total_reads);
      check(enabled_cycles[macro] > 0, $sformatf("%s never saw A_BIST_EN", macro_name(macro)));
      check(wrong == 0, $sformatf("%s: %0d words without %0d writes and %0d reads", macro_name(macro), wrong,
                                  MARCH_WRITES * BACKGROUNDS, MARCH_READS * BACKGROUNDS));
    end
    check(pin_errors == 0, $sformatf("%0d macro pin errors", pin_errors));

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (RUN_CYCLES + 2000));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
