// ----------------------------------------------------------------------
// hrc_stream_ctr.sv     counter blocks of one stream
// ----------------------------------------------------------------------

module hrc_stream_ctr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  iv,
  input  logic [31:0]  stream_ctr,
  input  logic [38:0]  init_frame,
  input  logic [15:0]  frame_len,
  input  logic         active,
  input  logic         running,
  input  logic         flush,
  input  logic         frame_start,
  input  logic         issue,
  output logic         block_pending,
  output logic [127:0] ctr_block,
  output logic [38:0]  next_frame
);

  // Frame increment with carry lookahead by bytes, because a 39-bit ripple
  // carry takes most of the cycle.
  function automatic logic [38:0] increment(input logic [38:0] value);
    logic [39:0] padded;
    logic [4:0]  byte_full;
    logic [4:0]  byte_carry;
    logic [7:0]  lower;
    logic [38:0] carry;

    padded = {1'b1, value};
    for (int b = 0; b < 5; b++) begin
      byte_full[b] = &padded[8*b +: 8];
    end

    byte_carry[0] = 1'b1;
    for (int b = 1; b < 5; b++) begin
      byte_carry[b] = byte_carry[b-1] & byte_full[b-1];
    end

    for (int i = 0; i < 39; i++) begin
      lower    = padded[8*(i/8) +: 8] | ~((8'd1 << (i % 8)) - 8'd1);
      carry[i] = byte_carry[i/8] & (&lower);
    end
    return value ^ carry;
  endfunction

  logic [38:0] block_frame;
  logic [13:0] block_number;
  logic [13:0] last_block;
  logic        frame_end;
  logic [1:0]  frames_ahead;
  logic        leave_frame;
  logic        consume_frame;

  // Blocks of a frame, the last one partly used
  assign last_block = 14'((frame_len - 16'd1) >> 2);
  assign frame_end  = (block_number == last_block);

  // Generation runs through the frame in use and the one after it
  assign block_pending = !frames_ahead[1];

  assign leave_frame   = issue && frame_end;
  assign consume_frame = frame_start && running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame   <= '0;
      block_frame  <= '0;
      block_number <= '0;
      frames_ahead <= 2'd0;
    end else if (!active) begin
      next_frame   <= init_frame;
      block_frame  <= init_frame;
      block_number <= '0;
      frames_ahead <= 2'd0;
    end else if (flush) begin
      block_frame  <= next_frame;
      block_number <= '0;
      frames_ahead <= 2'd0;
    end else begin
      if (frame_start) begin
        next_frame <= increment(next_frame);
      end

      if (leave_frame) begin
        block_frame  <= increment(block_frame);
        block_number <= '0;
      end else if (issue) begin
        block_number <= block_number + 14'd1;
      end

      if (leave_frame && !consume_frame) begin
        frames_ahead <= frames_ahead + 2'd1;
      end else if (consume_frame && !leave_frame) begin
        frames_ahead <= frames_ahead - 2'd1;
      end
    end
  end

  // Counter block
  assign ctr_block = {iv ^ {32'h0000_0000, stream_ctr}, block_frame, 11'd0, block_number};

endmodule
