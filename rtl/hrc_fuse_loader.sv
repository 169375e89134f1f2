// ----------------------------------------------------------------------
// hrc_fuse_loader.sv     reads the global constant from the fuse bank
// ----------------------------------------------------------------------

module hrc_fuse_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         fuse_req,
  output logic [1:0]   fuse_addr,
  input  logic         fuse_ack,
  input  logic [31:0]  fuse_rdata,
  output logic [127:0] fuse_const,
  output logic         fuse_loaded
);

  logic             request;
  logic             captured;
  logic             capture;
  logic [3:0]       word_clk;
  logic [3:0][31:0] const_word;

  // A word is taken on the first edge that sees fuse_ack high
  assign capture = request && fuse_ack && !test_mode;

  // Scan shift scrambles the request flop, so test mode masks the port directly
  assign fuse_req = request && !test_mode;

  // Request sequence
  // The address moves only when the next word starts, because the bank may
  // still use it while fuse_ack is high after a capture. The next word is
  // fuse_addr + 1 after a capture and word 0 otherwise. Test mode drops the
  // request and clears captured, so that the loader reads the constant
  // again from word 0 once test mode has fallen and fuse_ack is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      captured    <= 1'b0;
      fuse_addr   <= 2'd0;
      fuse_loaded <= 1'b0;
    end else if (test_mode) begin
      request <= 1'b0;
      if (!fuse_loaded) begin
        captured <= 1'b0;
      end
    end else if (capture) begin
      request  <= 1'b0;
      captured <= 1'b1;
      if (fuse_addr == 2'd3) begin
        fuse_loaded <= 1'b1;
      end
    end else if (!request && !fuse_ack && !fuse_loaded) begin
      request   <= 1'b1;
      captured  <= 1'b0;
      fuse_addr <= captured ? (fuse_addr + 2'd1) : 2'd0;
    end
  end

  // Constant words, word 0 is the top
  // The gated clocks also run in reset, because a simulation that starts with the reset already low
  // gives these flops no reset edge.
  for (genvar w = 0; w < 4; w++) begin : g_word
    hrc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture && (fuse_addr == 2'(w))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        const_word[w] <= '0;
      end else begin
        const_word[w] <= fuse_rdata;
      end
    end
  end

  assign fuse_const = {const_word[0], const_word[1], const_word[2], const_word[3]};

endmodule
