// ----------------------------------------------------------------------
// hrc_round.sv     one AES round with key add and loop select
// ----------------------------------------------------------------------

module hrc_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         select_entry,
  input  logic [127:0] entry_block,
  input  logic [127:0] loop_block,
  input  logic [127:0] round_key,
  output logic [127:0] state
);

  logic [127:0]      round_in;
  logic [15:0][7:0]  substituted;
  logic [15:0][7:0]  shifted;
  logic [127:0]      mixed;

  // Loop select
  assign round_in = select_entry ? entry_block : loop_block;

  // SubBytes
  for (genvar b = 0; b < 16; b++) begin : g_sbox
    hrc_sbox sbox (
      .data_in  (round_in[127 - 8*b -: 8]),
      .data_out (substituted[b])
    );
  end

  // ShiftRows
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[4*c + r] = substituted[4*((c + r) % 4) + r];
    end
  end

  // MixColumns and key add
  // Each output bit is a balanced tree of at most eight terms, with the key
  // bit paired with a plain S-box bit, so the tree is three XOR levels deep.
  for (genvar c = 0; c < 4; c++) begin : g_mix_column
    for (genvar r = 0; r < 4; r++) begin : g_mix_row
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      logic [7:0] key;
      logic [7:0] doubled0;
      logic [7:0] doubled1;

      assign a0  = shifted[4*c + r];
      assign a1  = shifted[4*c + (r + 1) % 4];
      assign a2  = shifted[4*c + (r + 2) % 4];
      assign a3  = shifted[4*c + (r + 3) % 4];
      assign key = round_key[127 - 8*(4*c + r) -: 8];

      for (genvar i = 0; i < 8; i++) begin : g_bit
        if (i == 1 || i == 3 || i == 4) begin : g_reduced
          assign doubled0[i] = a0[i-1] ^ a0[7];
          assign doubled1[i] = a1[i-1] ^ a1[7];
        end else if (i == 0) begin : g_low
          assign doubled0[i] = a0[7];
          assign doubled1[i] = a1[7];
        end else begin : g_shifted
          assign doubled0[i] = a0[i-1];
          assign doubled1[i] = a1[i-1];
        end

        assign mixed[127 - 8*(4*c + r) - (7 - i)] = (doubled0[i] ^ doubled1[i]) ^ ((a1[i] ^ a2[i]) ^ (a3[i] ^ key[i]));
      end
    end
  end

  // Round register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= mixed;
    end
  end

endmodule
