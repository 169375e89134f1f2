// ----------------------------------------------------------------------
// hrc_key_expand.sv     AES-128 key expansion into the key store
// ----------------------------------------------------------------------

module hrc_key_expand #(
  parameter int ROUND_UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // control
  input  logic [2:0]            load_start,
  input  logic [2:0][127:0]     session_key,
  input  logic [127:0]          fuse_const,
  input  logic [2:0]            stream_inflight,
  input  logic                  abort,
  output logic                  busy,
  output logic [2:0]            done,
  output logic [2:0][127:0]     round0_key,

  // key store writes
  output logic                  write_enable,
  output logic                  write_bank,
  output logic [5:0]            write_address,
  output logic [127:0]          write_data,
  output logic                  cache_write,
  output logic [1:0]            cache_write_stream,
  output logic [1:0]            cache_write_index
);

  localparam int UNITS = ROUND_UNITS;

  // ----------------------------------------------------------------------
  // Next round key
  // ----------------------------------------------------------------------

  logic [3:0]       round;
  logic [3:0]       next_round;
  logic [7:0]       round_constant;
  logic [31:0]      rotated;
  logic [31:0]      substituted;
  logic [31:0]      transformed;
  logic [3:0][31:0] prefix;
  logic [127:0]     next_key;
  logic [127:0]     stored_key;

  assign next_round = round + 4'd1;

  always_comb begin
    case (next_round)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      default: round_constant = 8'h36;
    endcase
  end

  // RotWord and SubWord
  assign rotated = {write_data[23:0], write_data[31:24]};

  for (genvar b = 0; b < 4; b++) begin : g_sbox
    hrc_sbox sbox (
      .data_in  (rotated[8*b +: 8]),
      .data_out (substituted[8*b +: 8])
    );
  end

  // SubWord is registered in the cycle before each step, which is the
  // write cycle of the previous key, so the step itself is a few XORs deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transformed <= 32'd0;
    end else begin
      transformed <= substituted ^ {round_constant, 24'h000000};
    end
  end

  assign prefix[0] = write_data[127:96];
  assign prefix[1] = write_data[127:96] ^ write_data[95:64];
  assign prefix[2] = prefix[1] ^ write_data[63:32];
  assign prefix[3] = prefix[2] ^ write_data[31:0];

  assign next_key[127:96] = prefix[0] ^ transformed;
  assign next_key[95:64]  = prefix[1] ^ transformed;
  assign next_key[63:32]  = prefix[2] ^ transformed;
  assign next_key[31:0]   = prefix[3] ^ transformed;

  // Round key 10 is stored through MixColumns, because every pass of the
  // loop applies MixColumns and the engine undoes it at the exit.

  function automatic logic [7:0] times2(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [3:0][7:0] a;
    logic [3:0][7:0] result;

    a = column;
    for (int r = 0; r < 4; r++) begin
      int r0;
      int r1;
      int r2;
      int r3;

      r0 = 3 - r;
      r1 = 3 - ((r + 1) % 4);
      r2 = 3 - ((r + 2) % 4);
      r3 = 3 - ((r + 3) % 4);
      result[r0] = times2(a[r0]) ^ times2(a[r1]) ^ a[r1] ^ a[r2] ^ a[r3];
    end
    return result;
  endfunction

  always_comb begin
    stored_key = next_key;
    if (next_round == 4'd10) begin
      for (int c = 0; c < 4; c++) begin
        stored_key[127 - 32*c -: 32] = mix_column(next_key[127 - 32*c -: 32]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Destination of each round key
  // ----------------------------------------------------------------------

  // One or two units: odd rounds in bank 0, even rounds in bank 1. Three
  // units: unit k's rounds in bank k, the third unit's in the flop cache.

  logic [3:0] step;
  logic [3:0] index;
  logic [1:0] unit;

  assign step = next_round - 4'd1;

  always_comb begin
    if (UNITS == 3) begin
      unit  = 2'(step % 4'd3);
      index = step / 4'd3;
    end else begin
      unit  = {1'b0, step[0]};
      index = {1'b0, step[3:1]};
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Every write is followed by a cycle without one, because the store
  // registers the address and the macro takes write_data a cycle later.
  // The cycle after the start only prepares SubWord of the cipher key.

  logic [2:0]   pending;
  logic         active;
  logic [1:0]   stream;
  logic         write_hold;
  logic         prepare;
  logic         writing;
  logic         can_start;
  logic [1:0]   start_stream;
  logic [2:0]   start;
  logic [127:0] start_key;

  assign writing = write_enable || cache_write;

  always_comb begin
    can_start    = 1'b0;
    start_stream = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (pending[s] && !stream_inflight[s]) begin
        can_start    = 1'b1;
        start_stream = 2'(s);
      end
    end
  end

  always_comb begin
    start = 3'b000;
    if (!active && !abort && can_start) begin
      start[start_stream] = 1'b1;
    end
  end

  assign start_key = session_key[start_stream] ^ fuse_const;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending            <= 3'b000;
      active             <= 1'b0;
      stream             <= 2'd0;
      round              <= 4'd0;
      write_enable       <= 1'b0;
      write_bank         <= 1'b0;
      write_address      <= 6'd0;
      write_data         <= '0;
      cache_write        <= 1'b0;
      cache_write_stream <= 2'd0;
      cache_write_index  <= 2'd0;
      write_hold         <= 1'b0;
      prepare            <= 1'b0;
      done               <= 3'b000;
    end else begin
      write_hold <= write_enable;
      prepare    <= 1'b0;
      done       <= 3'b000;

      if (abort) begin
        pending      <= 3'b000;
        active       <= 1'b0;
        write_enable <= 1'b0;
        cache_write  <= 1'b0;
      end else if (!active) begin
        pending <= (pending & ~start) | load_start;
        if (|start) begin
          active     <= 1'b1;
          prepare    <= 1'b1;
          stream     <= start_stream;
          round      <= 4'd0;
          write_data <= start_key;
        end
      end else begin
        pending <= pending | load_start;
        if (writing || prepare) begin
          write_enable <= 1'b0;
          cache_write  <= 1'b0;
        end else if (round == 4'd10) begin
          active       <= 1'b0;
          done[stream] <= 1'b1;
        end else begin
          round              <= next_round;
          write_data         <= stored_key;
          write_enable       <= (unit != 2'd2);
          write_bank         <= unit[0];
          write_address      <= {1'b0, stream, index[2:0]};
          cache_write        <= (unit == 2'd2);
          cache_write_stream <= stream;
          cache_write_index  <= index[1:0];
        end
      end
    end
  end

  // Busy covers the macro write that follows the last write request
  assign busy = active || (|pending) || write_hold;

  // ----------------------------------------------------------------------
  // Round-0 keys
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_round0
    logic         key_clk;
    logic [127:0] key;

    hrc_clock_gate key_gate (
      .clk         (clk),
      .enable      (start[s]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        key <= '0;
      end else begin
        key <= start_key;
      end
    end

    assign round0_key[s] = key;
  end

endmodule
