// ----------------------------------------------------------------------
// hrc_datapath.sv     upstream to downstream word pipeline and stream states
// ----------------------------------------------------------------------

module hrc_datapath (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // links
  input  logic             up_valid,
  output logic             up_ready,
  input  logic [31:0]      up_data,
  input  logic             up_sof,
  output logic             dn0_valid,
  input  logic             dn0_ready,
  output logic [31:0]      dn0_data,
  output logic             dn0_sof,
  output logic             dn1_valid,
  input  logic             dn1_ready,
  output logic [31:0]      dn1_data,
  output logic             dn1_sof,

  // configuration
  input  logic [15:0]      frame_len,
  input  logic [2:0]       enable,
  input  logic             stop,

  // keystream prefetch
  input  logic [2:0]       ks_head_valid,
  input  logic [2:0]       ks_second_valid,
  input  logic [2:0][1:0]  ks_word_index,
  input  logic [2:0][31:0] ks_word,
  output logic [2:0]       ks_take,
  output logic [2:0]       ks_take_last,

  // stream control
  output logic [2:0]       stream_active,
  output logic [2:0]       stream_running,
  output logic [2:0]       stream_flush,
  output logic [2:0]       frame_start,
  output logic [2:0][1:0]  stream_state,
  output logic             align_error
);

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] WAITING  = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;

  // Output register and three skid entries per link
  localparam logic [2:0] OUTSTANDING_LIMIT = 3'd4;

  // ----------------------------------------------------------------------
  // Stream states
  // ----------------------------------------------------------------------

  logic [2:0][1:0] state;
  logic [2:0]      enabled;
  logic [2:0]      running;
  logic [2:0]      waiting;
  logic [2:0]      head_seen;
  logic [2:0]      start_ready;

  for (genvar s = 0; s < 3; s++) begin : g_state
    assign enabled[s] = enable[s] && !stop;
    assign running[s] = (state[s] == RUNNING);
    assign waiting[s] = (state[s] == WAITING);

    // A start needs the block a cycle before, so that up_ready counted it.
    // The start follows the registered state, as a running stream does, so
    // a word that advances in the cycle of a disable takes the states from
    // before it for every stream.
    assign start_ready[s] = waiting[s] && ks_head_valid[s] && head_seen[s];
  end

  // ----------------------------------------------------------------------
  // Input register and frame tracking
  // ----------------------------------------------------------------------

  logic        accept;
  logic        ir_valid;
  logic        ir_sof;
  logic        ir_flagged;
  logic [31:0] ir_data;
  logic        ir_clk;
  logic        tracking;
  logic [15:0] word_count;
  logic        frame_full;
  logic        frame_last;
  logic        early;
  logic        late;
  logic        error;
  logic [2:0]  recover;
  logic [2:0]  recover_live;
  logic        recover_ready;
  logic        hold;
  logic        advance;
  logic [2:0]  start;
  logic [2:0]  run;
  logic        last_word;

  assign accept = up_valid && up_ready;

  hrc_clock_gate u_ir_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_data <= 32'h0000_0000;
    end else begin
      ir_data <= up_data;
    end
  end

  // Alignment errors
  assign early = ir_valid && ir_sof && tracking && !frame_full;
  assign late  = ir_valid && !ir_sof && tracking && frame_full;
  assign error = (early || late) && !ir_flagged;

  // After an error the next frame start waits here for block 0 of every
  // stream that was running, so that those streams restart on it. A
  // stream leaves the set when its registered state is disabled, so in the
  // cycle of a disable the word leaves only with every recovering stream,
  // and later waits for those still enabled (none after a BIST entry).
  assign recover_live  = recover & stream_active;
  assign recover_ready = ((recover_live & ~start_ready) == 3'b000);
  assign hold          = ir_valid && ir_sof
                      && ((error && (|running)) || ((|recover_live) && !recover_ready));
  assign advance       = ir_valid && !hold;

  // Streams that use this word
  assign start = {3{advance && !error && ir_sof}} & start_ready;
  assign run   = {3{advance && !error}} & (running | start);

  assign last_word = ir_sof ? (frame_len == 16'd1) : frame_last;

  // Word count and frame boundary flags
  // The comparisons are made for both outcomes of this cycle and registered,
  // which keeps them off the path through advance.
  logic [15:0] count_next;
  logic        tracking_next;
  logic        full_next;
  logic        last_next;
  logic        full_after;
  logic        last_after;

  assign count_next = !advance ? word_count
                    : ir_sof ? 16'd1
                    : (word_count == 16'hffff) ? word_count : word_count + 16'd1;

  assign full_after = ir_sof ? (frame_len <= 16'd1) : (word_count >= frame_len - 16'd1);
  assign last_after = ir_sof ? (frame_len == 16'd2) : (word_count == frame_len - 16'd2);

  // A late word stops tracking until the next frame start
  assign tracking_next = advance ? (ir_sof || (tracking && !late)) : tracking;
  assign full_next     = advance ? full_after : (word_count >= frame_len);
  assign last_next     = advance ? last_after : (word_count == frame_len - 16'd1);

  assign ks_take      = run;
  assign ks_take_last = run & {3{last_word}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_valid   <= 1'b0;
      ir_sof     <= 1'b0;
      ir_flagged <= 1'b0;
      tracking   <= 1'b0;
      word_count <= 16'd0;
      frame_full <= 1'b0;
      frame_last <= 1'b0;
      recover    <= 3'b000;
    end else begin
      if (accept) begin
        ir_valid   <= 1'b1;
        ir_sof     <= up_sof;
        ir_flagged <= 1'b0;
      end else if (advance) begin
        ir_valid <= 1'b0;
      end else if (error) begin
        ir_flagged <= 1'b1;
      end

      word_count <= count_next;
      tracking   <= tracking_next;
      frame_full <= full_next;
      frame_last <= last_next;

      if (error) begin
        recover <= (recover_live | running) & enabled;
      end else if (advance && ir_sof) begin
        recover <= 3'b000;
      end else begin
        recover <= recover_live;
      end
    end
  end

  assign align_error = error;

  // ----------------------------------------------------------------------
  // Stream state update
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_update
    assign stream_flush[s]   = (state[s] != DISABLED) && (!enabled[s] || error);
    assign stream_active[s]  = (state[s] != DISABLED);
    assign stream_running[s] = running[s];
    assign frame_start[s]    = run[s] && ir_sof;
    assign stream_state[s]   = state[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s]     <= DISABLED;
        head_seen[s] <= 1'b0;
      end else begin
        head_seen[s] <= ks_head_valid[s] && !stream_flush[s];
        case (state[s])
          WAITING: begin
            if (!enabled[s]) begin
              state[s] <= DISABLED;
            end else if (start[s]) begin
              state[s] <= RUNNING;
            end
          end
          RUNNING: begin
            if (!enabled[s]) begin
              state[s] <= DISABLED;
            end else if (error) begin
              state[s] <= WAITING;
            end
          end
          default: begin
            if (enabled[s]) begin
              state[s] <= WAITING;
            end
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------
  // Plaintext, transit and ciphertext registers
  // ----------------------------------------------------------------------

  logic        pt_valid;
  logic        pt_clk;
  logic [31:0] pt_data;
  logic [31:0] pt_key1;
  logic [31:0] pt_key2;
  logic        pt_sof;
  logic [1:0]  pt_zero;
  logic        tr_valid;
  logic        tr_clk;
  logic [31:0] tr_data;
  logic [31:0] tr_key1;
  logic [31:0] tr_key2;
  logic        tr_sof;
  logic [1:0]  tr_zero;
  logic        ct_valid;
  logic        ct_clk;
  logic [31:0] ct_data1;
  logic [31:0] ct_data2;
  logic        ct_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
      tr_valid <= 1'b0;
      ct_valid <= 1'b0;
    end else begin
      pt_valid <= advance;
      tr_valid <= pt_valid;
      ct_valid <= tr_valid;
    end
  end

  hrc_clock_gate u_pt_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pt_clk)
  );

  // Downstream keystream words travel with their word, so a flush behind
  // them cannot change a word already accepted.
  always_ff @(posedge pt_clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_data <= 32'h0000_0000;
      pt_key1 <= 32'h0000_0000;
      pt_key2 <= 32'h0000_0000;
      pt_sof  <= 1'b0;
      pt_zero <= 2'b00;
    end else begin
      pt_data    <= ir_data ^ (ks_word[0] & {32{run[0]}});
      pt_key1    <= ks_word[1] & {32{run[1]}};
      pt_key2    <= ks_word[2] & {32{run[2]}};
      pt_sof     <= ir_sof;
      pt_zero[0] <= run[0] && !run[1];
      pt_zero[1] <= run[0] && !run[2];
    end
  end

  hrc_clock_gate u_tr_gate (
    .clk         (clk),
    .enable      (pt_valid),
    .test_enable (scan_en),
    .gated_clk   (tr_clk)
  );

  always_ff @(posedge tr_clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_data <= 32'h0000_0000;
      tr_key1 <= 32'h0000_0000;
      tr_key2 <= 32'h0000_0000;
      tr_sof  <= 1'b0;
      tr_zero <= 2'b00;
    end else begin
      tr_data <= pt_data;
      tr_key1 <= pt_key1;
      tr_key2 <= pt_key2;
      tr_sof  <= pt_sof;
      tr_zero <= pt_zero;
    end
  end

  hrc_clock_gate u_ct_gate (
    .clk         (clk),
    .enable      (tr_valid),
    .test_enable (scan_en),
    .gated_clk   (ct_clk)
  );

  // A link whose stream is not running gets zero while stream 0 decrypts
  always_ff @(posedge ct_clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_data1 <= 32'h0000_0000;
      ct_data2 <= 32'h0000_0000;
      ct_sof   <= 1'b0;
    end else begin
      ct_data1 <= tr_zero[0] ? 32'h0000_0000 : (tr_data ^ tr_key1);
      ct_data2 <= tr_zero[1] ? 32'h0000_0000 : (tr_data ^ tr_key2);
      ct_sof   <= tr_sof;
    end
  end

  // ----------------------------------------------------------------------
  // Output skid buffers
  // ----------------------------------------------------------------------

  hrc_skid_buffer u_dn0_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ct_valid),
    .in_data   (ct_data1),
    .in_sof    (ct_sof),
    .out_valid (dn0_valid),
    .out_ready (dn0_ready),
    .out_data  (dn0_data),
    .out_sof   (dn0_sof)
  );

  hrc_skid_buffer u_dn1_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ct_valid),
    .in_data   (ct_data2),
    .in_sof    (ct_sof),
    .out_valid (dn1_valid),
    .out_ready (dn1_ready),
    .out_data  (dn1_data),
    .out_sof   (dn1_sof)
  );

  // ----------------------------------------------------------------------
  // Upstream ready
  // ----------------------------------------------------------------------

  // Words accepted and not yet sent, per link
  logic [2:0] outstanding0;
  logic [2:0] outstanding1;
  logic [2:0] outstanding0_next;
  logic [2:0] outstanding1_next;

  assign outstanding0_next = outstanding0 + {2'd0, accept} - {2'd0, dn0_valid && dn0_ready};
  assign outstanding1_next = outstanding1 + {2'd0, accept} - {2'd0, dn1_valid && dn1_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding0 <= 3'd0;
      outstanding1 <= 3'd0;
    end else begin
      outstanding0 <= outstanding0_next;
      outstanding1 <= outstanding1_next;
    end
  end

  // Keystream words needed before the next word: the word now in the input
  // register, the word accepted in this cycle, and the next one.
  logic [2:0]      need;
  logic [2:0]      considered;
  logic [2:0]      keystream_ok;

  assign need       = {2'd0, ir_valid} + {2'd0, accept} + 3'd1;
  assign considered = running | (waiting & ks_head_valid);

  for (genvar s = 0; s < 3; s++) begin : g_avail
    logic [15:0] frame_left;
    logic [3:0]  left;
    logic [3:0]  block_left;
    logic [3:0]  head_words;
    logic [3:0]  after_head;
    logic [3:0]  frame_words;
    logic [3:0]  second_words;
    logic [3:0]  avail;

    // Words of the current frame from the head block on, at most 8
    assign frame_left  = (running[s] && !frame_full) ? (frame_len - word_count) : frame_len;
    assign left        = (frame_left > 16'd8) ? 4'd8 : frame_left[3:0];
    assign frame_words = (frame_len > 16'd4) ? 4'd4 : frame_len[3:0];
    assign block_left  = 4'd4 - {2'd0, ks_word_index[s]};
    assign head_words  = (left < block_left) ? left : block_left;
    assign after_head  = left - head_words;

    // The second block starts the next frame when the head block ends this one
    assign second_words = (after_head == 4'd0) ? frame_words
                        : (after_head > 4'd4) ? 4'd4 : after_head;

    assign avail = !ks_head_valid[s] ? 4'd0
                 : ks_second_valid[s] ? (head_words + second_words) : head_words;

    assign keystream_ok[s] = !considered[s] || (avail >= {1'b0, need});
  end

  // A frame start that may have to wait in the input register stops the
  // next word, because up_ready is decided a cycle ahead.
  logic        sof_may_hold;
  logic        ready_next;

  assign sof_may_hold = up_sof && ((tracking_next && !full_next) || error || (recover != 3'b000));

  assign ready_next = !(ir_valid && !advance)
                   && !(accept && sof_may_hold)
                   && (outstanding0_next < OUTSTANDING_LIMIT)
                   && (outstanding1_next < OUTSTANDING_LIMIT)
                   && (&keystream_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
    end else begin
      up_ready <= ready_next;
    end
  end

endmodule
