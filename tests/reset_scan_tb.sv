// ----------------------------------------------------------------------
// reset_scan_tb.sv     scan-out of every flop after the test-entry reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_scan_tb;

  `include "reset_scan_probes.svh"

  localparam realtime CLK_PERIOD     = 7.142;
  localparam realtime REG_CLK_PERIOD = 20.0;
  localparam realtime SHIFT_PERIOD   = 50.0;
  localparam realtime CORE_RESET_NS  = 60.0;
  localparam realtime PORT_RESET_NS  = 28.6;
  localparam int      CORE_RESET_CLK = 9;
  localparam int      CORE_RESET_REG = 3;
  localparam int      PORT_RESET_CLK = 4;
  localparam int      PORT_RESET_REG = 2;
  localparam int      ACK_LIMIT      = 10;
  localparam int      POLL_LIMIT     = 50;
  localparam int      FILL_CYCLES    = 2000;
  localparam int      TRAFFIC_WORDS  = 600;
  localparam int      FRAME_WORDS    = 1024;
  localparam int      LOAD_LIMIT     = 100;
  localparam int      MAX_BITS       = 2048;
  localparam int      MARKER_BITS    = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'hb1c6;

  function automatic realtime longest_of(input realtime first, input realtime second, input realtime third);
    longest_of = first > second ? first : second;
    if (third > longest_of) longest_of = third;
  endfunction

  localparam realtime CORE_RESET = longest_of(CORE_RESET_NS, CORE_RESET_CLK * CLK_PERIOD, CORE_RESET_REG * REG_CLK_PERIOD);
  localparam realtime PORT_RESET = longest_of(PORT_RESET_NS, PORT_RESET_CLK * CLK_PERIOD, PORT_RESET_REG * REG_CLK_PERIOD);
  localparam realtime BOTH_RESET = CORE_RESET > PORT_RESET ? CORE_RESET : PORT_RESET;

  localparam logic [15:0] ADDR_FUSE_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_KEY0        = 16'h0100;
  localparam logic [15:0] ADDR_IV_HI       = 16'h0110;
  localparam logic [15:0] ADDR_IV_LO       = 16'h0114;
  localparam logic [15:0] ADDR_CTRL        = 16'h0124;
  localparam logic [15:0] ADDR_STATUS      = 16'h0128;

  localparam logic [31:0] FUSE_WORDS [4] = '{32'h0f1e2d3c, 32'h4b5a6978, 32'h8796a5b4, 32'hc3d2e1f0};
  localparam logic [31:0] SESSION_KEY [4] = '{32'h2b7e1516, 32'h28aed2a6, 32'habf71588, 32'h09cf4f3c};
  localparam logic [31:0] IV_HI          = 32'h01234567;
  localparam logic [31:0] IV_LO          = 32'h89abcdef;
  localparam logic [31:0] CAUGHT_WRITE   = 32'hdeadbeef;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk;
  logic        rst_n = 1'b0;
  logic        reg_clk;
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

  hrc_cipher dut (
`include "dut_ports.svh"
  );

  // Mission clocks run free until parked low for shift
  logic free_clk = 1'b0;
  logic free_reg_clk = 1'b0;
  logic shift_clock = 1'b0;
  bit   clocks_running = 1'b1;

  always #(CLK_PERIOD / 2) free_clk = clocks_running & ~free_clk;
  always #(REG_CLK_PERIOD / 2) free_reg_clk = clocks_running & ~free_reg_clk;

  assign clk = free_clk | shift_clock;
  assign reg_clk = free_reg_clk | shift_clock;

  // Fuse bank, one word per request
  always @(posedge clk) begin
    fuse_ack <= fuse_req;
    if (fuse_req && !fuse_ack) fuse_rdata <= FUSE_WORDS[fuse_addr];
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // ----------------------------------------------------------------------
  // Register host
  // ----------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited <= ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the access to %04h", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the access to %04h", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input string what);
    logic [31:0] data;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_access(1'b0, address, 32'h0, data);
      if ((data & mask) == value) begin
        $display("%s after %0d reads (%04h = %08h)", what, poll + 1, address, data);
        return;
      end
    end
    fail($sformatf("%s never seen, %04h = %08h", what, address, data));
  endtask

  // ----------------------------------------------------------------------
  // Upstream traffic and downstream counts
  // ----------------------------------------------------------------------

  bit feeding = 1'b0;
  int accepted = 0;
  int delivered [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n && up_valid && up_ready) accepted <= accepted + 1;
    if (rst_n && dn0_valid && dn0_ready) delivered[0] <= delivered[0] + 1;
    if (rst_n && dn1_valid && dn1_ready) delivered[1] <= delivered[1] + 1;
  end

  always @(negedge free_clk) begin
    up_valid <= feeding && rst_n && !test_mode;
    up_data <= 32'h5a00_0000 + 32'(accepted);
    up_sof <= accepted % FRAME_WORDS == 0;
  end

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  realtime asserted;

  task automatic mission_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // Both resets held together for the longer minimum with both clocks running,
  // then the clocks parked and scan_en raised before the release, so that no
  // capture edge follows the reset.
  task automatic test_entry_reset();
    asserted = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b1;
    reg_req = 1'b0;
    feeding = 1'b0;
    #(BOTH_RESET);
    clocks_running = 1'b0;
    #(REG_CLK_PERIOD);
    if (clk !== 1'b0 || reg_clk !== 1'b0) fail("clocks not parked for shift");
    $display("reset pins %h", flop_reset_pin);
    scan_en = 1'b1;
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("test-entry reset: both resets low %0.1f ns from %0.1f ns, minimum %0.1f ns and %0.1f ns",
             $realtime - asserted, asserted, CORE_RESET, PORT_RESET);
  endtask

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  logic [MAX_BITS-1:0] shifted [CHAIN_COUNT];

  // Sample c of a chain is its flop c places before scan_out. A marker shifted
  // in behind the flops must follow them out, so the chain is known to move.
  task automatic shift_out();
    int   deepest;
    int   marker_errors;
    logic expected;
    deepest = 0;
    marker_errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > deepest) deepest = CHAIN_LENGTH[chain];
      shifted[chain] = '0;
    end
    if (deepest > MAX_BITS) begin
      fail($sformatf("longest chain %0d exceeds %0d bits", deepest, MAX_BITS));
      deepest = MAX_BITS;
    end
    #(SHIFT_PERIOD / 2);
    $display("state %h", flop_state);
    for (int cycle = 0; cycle < deepest + MARKER_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < CHAIN_LENGTH[chain] && cycle < MAX_BITS) begin
          shifted[chain][cycle] = scan_out[chain];
        end else if (cycle < CHAIN_LENGTH[chain] + MARKER_BITS) begin
          expected = MARKER[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
          if (scan_out[chain] !== expected) marker_errors++;
        end
        scan_in[chain] = cycle < MARKER_BITS ? MARKER[cycle] : 1'b0;
      end
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) $display("chain %0d %h", chain, shifted[chain]);
    $display("shift: %0d cycles at %0.0f ns, marker of %0d bits out of every chain with %0d errors",
             deepest + MARKER_BITS, SHIFT_PERIOD, MARKER_BITS, marker_errors);
    if (marker_errors != 0) fail("marker not shifted out in order");
  endtask

  // ----------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------

  task automatic case_traffic();
    int waited;

    // Stream 0 keyed and enabled
    for (int word = 0; word < 4; word++) reg_write(ADDR_KEY0 + 16'(4 * word), SESSION_KEY[word]);
    reg_write(ADDR_IV_HI, IV_HI);
    reg_write(ADDR_IV_LO, IV_LO);
    reg_write(ADDR_CTRL, 32'h2);
    reg_poll(ADDR_STATUS, 32'h21, 32'h01, "keys valid");
    reg_write(ADDR_CTRL, 32'h1);
    reg_poll(ADDR_STATUS, 32'h06, 32'h02, "stream 0 waiting");

    // FIFO 0 filled, then traffic up to the reset. The wait covers 258 blocks
    // at one block every 5 cycles.
    repeat (FILL_CYCLES) @(posedge clk);
    feeding = 1'b1;
    waited = 0;
    while (accepted < TRAFFIC_WORDS / 2 && waited < 8 * TRAFFIC_WORDS) begin
      @(posedge clk);
      waited++;
    end
    reg_poll(ADDR_STATUS, 32'h06, 32'h04, "stream 0 running");
    while (accepted < TRAFFIC_WORDS && waited < 8 * TRAFFIC_WORDS) begin
      @(posedge clk);
      waited++;
    end
    if (accepted < TRAFFIC_WORDS) fail($sformatf("only %0d upstream words accepted", accepted));
    if (delivered[0] == 0 || delivered[1] == 0) fail("no word delivered downstream");
    @(negedge clk);
    #(1.3);
    $display("traffic: %0d words accepted, %0d and %0d delivered, up_valid %b at the reset", accepted,
             delivered[0], delivered[1], up_valid);
    test_entry_reset();
  endtask

  // A write whose data the core has loaded, caught before its clearing edge
  realtime last_clk_rise;

  always @(posedge clk) last_clk_rise = $realtime;

  task automatic case_caught_write();
    int      waited;
    realtime loaded;
    logic    acknowledged;

    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_KEY0;
    reg_wdata = CAUGHT_WRITE;
    reg_req = 1'b1;
    waited = 0;
    while (((command_data ^ CAUGHT_WRITE) & COMMAND_KNOWN) != 0 && waited < LOAD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (((command_data ^ CAUGHT_WRITE) & COMMAND_KNOWN) != 0) begin
      fail($sformatf("core never loaded the write data (%08h, bits %08h known)", command_data, COMMAND_KNOWN));
    end
    loaded = last_clk_rise;
    acknowledged = reg_ack;
    test_entry_reset();
    $display("caught write: KEY0 %08h loaded by the core at %0.1f ns, resets %0.1f ns later, reg_ack %b",
             CAUGHT_WRITE, loaded, asserted - loaded, acknowledged);
  endtask

  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "A";
    $display("case %s", test_case);

    #(3.1);
    mission_reset();
    reg_poll(ADDR_FUSE_STATUS, 32'h1, 32'h1, "fuse constant loaded");
    if (test_case == "A") case_traffic();
    else if (test_case == "B") case_caught_write();
    else fail($sformatf("unknown case %s", test_case));
    shift_out();

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(1ms);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
