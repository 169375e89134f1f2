// ----------------------------------------------------------------------
// xcheck_tb.sv     no unknown control output after minimum resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD     = 7.142;
  localparam realtime REG_CLK_PERIOD = 20.0;
  localparam int      CORE_RESET_CLK = 9;
  localparam int      CORE_RESET_REG = 3;
  localparam int      PORT_RESET_CLK = 4;
  localparam int      PORT_RESET_REG = 2;
  localparam int      RUN_CYCLES     = 400;
  localparam int      SHOWN_ERRORS   = 10;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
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

`ifdef NETLIST_PORTS
  hrc_cipher dut (
`include "dut_ports.svh"
  );
`else
  hrc_cipher dut (.*);
`endif

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Fuse bank answering every request
  always @(posedge clk) begin
    fuse_ack <= fuse_req;
    fuse_rdata <= {8'h5A, 22'h0, fuse_addr};
  end

  // ----------------------------------------------------------------------
  // Outputs, sampled every nanosecond once checking starts
  // ----------------------------------------------------------------------

  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  task automatic sample(input string name, input logic [31:0] value, input string shown);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN_ERRORS) $display("FAIL %0.1f ns: %s is %s", $realtime, name, shown);
    end
  endtask

  initial begin
    forever begin
      #1;
      if (checking) begin
        samples++;
        sample("up_ready", up_ready, $sformatf("%b", up_ready));
        sample("dn0_valid", dn0_valid, $sformatf("%b", dn0_valid));
        sample("dn1_valid", dn1_valid, $sformatf("%b", dn1_valid));
        sample("reg_ack", reg_ack, $sformatf("%b", reg_ack));
        sample("reg_rdata", reg_rdata, $sformatf("%b", reg_rdata));
        sample("fuse_req", fuse_req, $sformatf("%b", fuse_req));
        sample("fuse_addr", fuse_addr, $sformatf("%b", fuse_addr));
        sample("bist_done", bist_done, $sformatf("%b", bist_done));
        sample("bist_fail", bist_fail, $sformatf("%b", bist_fail));
        sample("scan_out", scan_out, $sformatf("%b", scan_out));
        if (dn0_valid === 1'b1) begin
          sample("dn0_sof", dn0_sof, $sformatf("%b", dn0_sof));
          sample("dn0_data", dn0_data, $sformatf("%b", dn0_data));
        end
        if (dn1_valid === 1'b1) begin
          sample("dn1_sof", dn1_sof, $sformatf("%b", dn1_sof));
          sample("dn1_data", dn1_data, $sformatf("%b", dn1_data));
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Clock gate cell on its own
  // ----------------------------------------------------------------------

  logic probe_enable = 1'b0;
  logic probe_test = 1'b0;
  logic probe_clk;
  int   probe_edges = 0;
  int   gate_errors = 0;

  sg13g2_slgcp_1 u_gate_probe (
    .GCLK (probe_clk),
    .GATE (probe_enable),
    .CLK  (clk),
    .SCE  (probe_test)
  );

  always @(posedge probe_clk) probe_edges++;

  task automatic gate_window(input logic enable, input logic test, input int expected);
    @(negedge clk);
    probe_enable = enable;
    probe_test = test;
    probe_edges = 0;
    repeat (5) begin
      @(negedge clk);
      #1;
      if (probe_clk !== 1'b0) begin
        gate_errors++;
        $display("FAIL clock gate output %b in the low phase of clk", probe_clk);
      end
    end
    if (probe_edges != expected) begin
      gate_errors++;
      $display("FAIL clock gate GATE %b SCE %b: %0d edges, expected %0d", enable, test, probe_edges, expected);
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  realtime core_reset;
  realtime port_reset;
  logic [31:0] data;
  int          waited;
  int          errors = 0;

  initial begin
    core_reset = CORE_RESET_CLK * CLK_PERIOD;
    if (CORE_RESET_REG * REG_CLK_PERIOD > core_reset) core_reset = CORE_RESET_REG * REG_CLK_PERIOD;
    port_reset = PORT_RESET_CLK * CLK_PERIOD;
    if (PORT_RESET_REG * REG_CLK_PERIOD > port_reset) port_reset = PORT_RESET_REG * REG_CLK_PERIOD;

    // Both resets together at their minimum lengths
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      #(port_reset) reg_rst_n = 1'b1;
      #(core_reset) rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("resets: rst_n %0.1f ns, reg_rst_n %0.1f ns", core_reset, port_reset);

    // Clock gate cell
    gate_window(1'b0, 1'b0, 0);
    gate_window(1'b1, 1'b0, 5);
    gate_window(1'b0, 1'b1, 5);
    gate_window(1'b0, 1'b0, 0);
    $display("clock gate: %0d errors", gate_errors);

    // One register read, to see reg_ack and reg_rdata move
    @(negedge reg_clk);
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    $display("ID read: reg_ack after %0d reg_clk cycles, 0x%08h", waited, data);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("FAIL no reg_ack for the ID read");
    end

    repeat (RUN_CYCLES) @(negedge clk);
    $display("outputs: %0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && gate_errors == 0 && errors == 0 && samples > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
