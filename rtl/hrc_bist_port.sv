// ----------------------------------------------------------------------
// hrc_bist_port.sv     BIST port registers, data pattern and compare
// ----------------------------------------------------------------------

module hrc_bist_port #(
  parameter int unsigned ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // controller broadcast
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_addr,
  input  logic [2:0]              bist_pattern,
  input  logic                    bist_compare,
  input  logic                    bist_clear,

  // macro BIST port
  output logic                    macro_en,
  output logic                    macro_men,
  output logic                    macro_wen,
  output logic                    macro_ren,
  output logic [ADDRESS_BITS-1:0] macro_addr,
  output logic [63:0]             pattern_data,

  input  logic [63:0]             rdata,
  output logic                    bist_fail
);

  localparam int unsigned GROUPS = 4;
  localparam int unsigned GROUP_BITS = 64 / GROUPS;

  // ----------------------------------------------------------------------
  // Broadcast registers
  // ----------------------------------------------------------------------

  // The controller's lines run across the die, so every one of them is
  // registered here and the whole BIST access reaches the macro a cycle
  // later. Compares move with it, and the controller's order is kept.

  logic       en_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic [2:0] pattern_q;
  logic       compare_q;
  logic       clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q      <= 1'b0;
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      addr_q    <= 8'd0;
      pattern_q <= 3'd0;
      compare_q <= 1'b0;
      clear_q   <= 1'b1;
    end else begin
      en_q      <= bist_en;
      men_q     <= bist_men;
      wen_q     <= bist_wen;
      ren_q     <= bist_ren;
      addr_q    <= bist_addr;
      pattern_q <= bist_pattern;
      compare_q <= bist_compare;
      clear_q   <= bist_clear;
    end
  end

  // ----------------------------------------------------------------------
  // Address range and data
  // ----------------------------------------------------------------------

  logic [63:0] background;
  logic        in_range;

  // The controller sweeps 256 words, and a smaller macro takes only the
  // lowest of them.
  assign in_range = (addr_q >> ADDRESS_BITS) == 8'd0;

  always_comb begin
    case (pattern_q[1:0])
      2'd0:    background = '0;
      2'd1:    background = {32{2'b01}};
      2'd2:    background = {16{4'b0011}};
      default: background = {8{8'b0000_1111}};
    endcase
  end

  assign pattern_data = background ^ {64{pattern_q[2]}};

  assign macro_en   = en_q;
  assign macro_men  = men_q & in_range & ~test_mode;
  assign macro_wen  = wen_q;
  assign macro_ren  = ren_q;
  assign macro_addr = addr_q[ADDRESS_BITS-1:0];

  // ----------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------

  // In a compare cycle the pattern register holds the expected data of the
  // read two cycles earlier. Each group of 16 bits keeps its own mismatch
  // flag beside its bits, and the fail flag collects the four a cycle
  // later. A clear wins over a compare in its own cycle and drops the
  // flags of the cycle before.

  logic [GROUPS-1:0] group_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fail <= '0;
      bist_fail  <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_fail[group] <= compare_q && !clear_q
                             && (rdata[group*GROUP_BITS +: GROUP_BITS] != pattern_data[group*GROUP_BITS +: GROUP_BITS]);
      end

      if (clear_q) begin
        bist_fail <= 1'b0;
      end else if (|group_fail) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
