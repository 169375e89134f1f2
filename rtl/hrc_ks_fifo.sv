// ----------------------------------------------------------------------
// hrc_ks_fifo.sv     keystream FIFO of one stream with prefetch
// ----------------------------------------------------------------------

module hrc_ks_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         stop,

  // engine side
  input  logic         flush,
  input  logic         issue,
  input  logic         exit_valid,
  input  logic [127:0] exit_block,
  output logic         space,

  // data path side
  input  logic         take,
  input  logic         take_last,
  output logic         head_valid,
  output logic         second_valid,
  output logic [1:0]   word_index,
  output logic [31:0]  word,
  output logic         busy,

  // BIST broadcast
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [2:0]   bist_pattern,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // ----------------------------------------------------------------------
  // Blocks in flight and dropped blocks
  // ----------------------------------------------------------------------

  // A flush drops every block already in the engine, however many flushes
  // follow each other, by counting them out as they leave.

  logic [3:0] inflight;
  logic [3:0] inflight_next;
  logic [3:0] drop_count;
  logic       dropping;
  logic       write_block;

  assign inflight_next = inflight + {3'd0, issue} - {3'd0, exit_valid};
  assign dropping      = (drop_count != 4'd0);
  assign write_block   = exit_valid && !dropping && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight   <= 4'd0;
      drop_count <= 4'd0;
    end else begin
      inflight <= inflight_next;
      if (flush) begin
        drop_count <= inflight_next;
      end else if (exit_valid && dropping) begin
        drop_count <= drop_count - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macro pointers
  // ----------------------------------------------------------------------

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored;
  logic [8:0] stored_next;
  logic [9:0] reserved_next;
  logic       read_block;
  logic       read_wait;
  logic       read_land;
  logic [1:0] slot_valid;
  logic [2:0] slots_claimed;

  // Blocks already in the engine hold their place in the macro. The flag
  // is registered because it feeds the engine's issue choice.
  assign stored_next   = flush ? 9'd0 : stored + {8'd0, write_block} - {8'd0, read_block};
  assign reserved_next = {1'b0, stored_next} + {6'd0, inflight_next};

  // A read needs a free prefetch slot when its data lands two cycles later.
  // The engine write has priority, because the exit register cannot wait.
  assign slots_claimed = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]}
                       + {2'd0, read_wait} + {2'd0, read_land};
  assign read_block    = (stored != 9'd0) && (slots_claimed < 3'd2) && !write_block && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 9'd0;
      space  <= 1'b1;
    end else begin
      stored <= stored_next;
      space  <= (reserved_next < 10'd256);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address  <= 8'd0;
      read_wait     <= 1'b0;
      read_land     <= 1'b0;
    end else if (flush) begin
      write_address <= 8'd0;
      read_address  <= 8'd0;
      read_wait     <= 1'b0;
      read_land     <= 1'b0;
    end else begin
      if (write_block) begin
        write_address <= write_address + 8'd1;
      end
      if (read_block) begin
        read_address <= read_address + 8'd1;
      end
      read_wait <= read_block;
      read_land <= read_wait;
    end
  end

  assign busy = read_wait || read_land;

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic         macro_access;
  logic [7:0]   macro_address;
  logic [127:0] read_data;

  assign macro_access  = write_block || read_block;
  assign macro_address = write_block ? write_address : read_address;

  hrc_sram_256x64 u_upper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .men          (macro_access),
    .wen          (write_block),
    .addr         (macro_address),
    .wdata        (exit_block[127:64]),
    .rdata        (read_data[127:64]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  hrc_sram_256x64 u_lower (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .men          (macro_access),
    .wen          (write_block),
    .addr         (macro_address),
    .wdata        (exit_block[63:0]),
    .rdata        (read_data[63:0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // ----------------------------------------------------------------------
  // Prefetch register
  // ----------------------------------------------------------------------

  logic                head;
  logic                land_slot;
  logic                release_head;
  logic [1:0]          slot_load;
  logic [127:0]        slot_block [2];
  logic [127:0]        head_block;

  assign land_slot    = slot_valid[head] ? !head : head;
  assign release_head = take && (take_last || (word_index == 2'd3));

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic         slot_clk;
    logic [127:0] block;

    assign slot_load[k] = read_land && (land_slot == 1'(k));

    hrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        block <= '0;
      end else begin
        block <= read_data;
      end
    end

    assign slot_block[k] = block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head       <= 1'b0;
      word_index <= 2'd0;
    end else if (flush) begin
      slot_valid <= 2'b00;
      head       <= 1'b0;
      word_index <= 2'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (slot_load[k]) begin
          slot_valid[k] <= 1'b1;
        end else if (release_head && (head == 1'(k))) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (release_head) begin
        head       <= !head;
        word_index <= 2'd0;
      end else if (take) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  assign head_valid   = slot_valid[head];
  assign second_valid = slot_valid[!head];
  assign head_block   = slot_block[head];
  assign word         = head_block[127 - 32*word_index -: 32];

endmodule
