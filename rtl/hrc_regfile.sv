// ----------------------------------------------------------------------
// hrc_regfile.sv     register map and core side of the register port
// ----------------------------------------------------------------------

module hrc_regfile #(
  parameter int ROUND_UNITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                xfer_req,
  input  logic                xfer_we,
  input  logic [15:0]         xfer_addr,
  input  logic [31:0]         xfer_wdata,
  output logic                xfer_ack,
  output logic [31:0]         xfer_rdata,
  output logic [2:0][127:0]   session_key,
  output logic [2:0][63:0]    iv,
  output logic [2:0][31:0]    stream_ctr,
  output logic [2:0][38:0]    init_frame,
  input  logic [2:0][38:0]    next_frame,
  output logic [2:0]          enable,
  output logic [2:0]          load_start,
  output logic [15:0]         frame_len,
  output logic [2:0]          keys_valid,
  input  logic [2:0]          expand_done,
  input  logic                expand_busy,
  input  logic [2:0][1:0]     stream_state,
  input  logic                align_error,
  input  logic                fuse_loaded,
  input  logic                bist_stop,
  input  logic                bist_done,
  input  logic                bist_fail,
  input  logic [9:0]          bist_fail_flags
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4852_4300 + ROUND_UNITS;
  localparam logic [15:0] FRAME_LEN_DEFAULT = 16'h0400;
  localparam logic [31:0] REVISION_VALUE    = 32'd4;

  localparam logic [2:0] ADDR_ID          = 3'd0;
  localparam logic [2:0] ADDR_FRAME_LEN   = 3'd1;
  localparam logic [2:0] ADDR_FUSE_STATUS = 3'd2;
  localparam logic [2:0] ADDR_BIST_STATUS = 3'd3;
  localparam logic [2:0] ADDR_GSTATUS     = 3'd4;
  localparam logic [2:0] ADDR_REVISION    = 3'd5;

  localparam logic [3:0] OFFSET_KEY3     = 4'd3;
  localparam logic [3:0] OFFSET_IV_HI    = 4'd4;
  localparam logic [3:0] OFFSET_IV_LO    = 4'd5;
  localparam logic [3:0] OFFSET_CTR      = 4'd6;
  localparam logic [3:0] OFFSET_FRAME_LO = 4'd7;
  localparam logic [3:0] OFFSET_FRAME_HI = 4'd8;
  localparam logic [3:0] OFFSET_CTRL     = 4'd9;
  localparam logic [3:0] OFFSET_STATUS   = 4'd10;
  localparam logic [3:0] OFFSET_NEXT_LO  = 4'd11;
  localparam logic [3:0] OFFSET_NEXT_HI  = 4'd12;

  logic        req_sync;
  logic        start;
  logic        access;
  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_clk;
  logic        wdata_clk;
  logic        rdata_clk;

  // ----------------------------------------------------------------------
  // Crossing from the front end
  // ----------------------------------------------------------------------

  hrc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (xfer_req),
    .sync_out (req_sync)
  );

  assign start = req_sync && !xfer_ack && !access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access   <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        xfer_ack <= 1'b1;
      end else if (!req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // Command capture
  // The held request is copied once, on the synchronized request, and decoded from these copies.
  hrc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_we   <= 1'b0;
      command_addr <= '0;
    end else begin
      command_we   <= xfer_we;
      command_addr <= xfer_addr;
    end
  end

  // Write data is cleared right after its access so that no key word stays behind
  hrc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (start || access),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_wdata <= '0;
    end else if (start) begin
      command_wdata <= xfer_wdata;
    end else begin
      command_wdata <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic       write;
  logic       global_hit;
  logic       global_word_valid;
  logic [2:0] global_word;
  logic       stream_page;
  logic [1:0] stream_index;
  logic [3:0] stream_offset;

  assign write             = access && command_we;
  assign global_word       = command_addr[4:2];
  assign global_word_valid = (global_word <= ADDR_REVISION);
  assign global_hit        = (command_addr[15:5] == 11'd0) && (command_addr[1:0] == 2'd0) && global_word_valid;
  assign stream_page       = (command_addr[15:8] == 8'h01) && (command_addr[1:0] == 2'd0) && (command_addr[5:2] <= OFFSET_NEXT_HI);
  assign stream_index      = command_addr[7:6];
  assign stream_offset     = command_addr[5:2];

  // ----------------------------------------------------------------------
  // Global registers
  // ----------------------------------------------------------------------

  logic frame_len_write;
  logic frame_len_refused;
  logic frame_len_accepted;
  logic gstatus_write;
  logic gstatus_align;
  logic gstatus_refused;

  assign frame_len_write    = write && global_hit && (global_word == ADDR_FRAME_LEN);
  assign frame_len_refused  = frame_len_write && ((|enable) || (command_wdata[15:0] == 16'd0));
  assign frame_len_accepted = frame_len_write && !frame_len_refused;
  assign gstatus_write      = write && global_hit && (global_word == ADDR_GSTATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len <= FRAME_LEN_DEFAULT;
    end else if (frame_len_accepted) begin
      frame_len <= command_wdata[15:0];
    end
  end

  // Sticky global status, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gstatus_align   <= 1'b0;
      gstatus_refused <= 1'b0;
    end else begin
      if (align_error) begin
        gstatus_align <= 1'b1;
      end else if (gstatus_write && command_wdata[0]) begin
        gstatus_align <= 1'b0;
      end

      if (frame_len_refused) begin
        gstatus_refused <= 1'b1;
      end else if (gstatus_write && command_wdata[1]) begin
        gstatus_refused <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stream registers
  // ----------------------------------------------------------------------

  logic [2:0]       loading;
  logic [2:0]       align_sticky;
  logic [2:0]       refused_sticky;
  logic [2:0][31:0] stream_read;
  logic             load_blocked;

  // The expander may not have raised busy yet for a load accepted a cycle ago
  assign load_blocked = !fuse_loaded || bist_stop || expand_busy || (|loading);

  for (genvar s = 0; s < 3; s++) begin : g_stream

    logic              selected;
    logic              config_write;
    logic              key_write;
    logic              config_refused;
    logic              config_accepted;
    logic              key_accepted;
    logic              ctrl_write;
    logic              status_write;
    logic              request_enable;
    logic              request_load;
    logic              enable_refused;
    logic              ctrl_refused;
    logic              ctrl_load;
    logic              ctrl_set;
    logic              ctrl_clear;
    logic [3:0][31:0]  key_word;
    logic [31:0]       iv_hi;
    logic [31:0]       iv_lo;
    logic [31:0]       counter;
    logic [31:0]       frame_lo;
    logic [6:0]        frame_hi;
    logic [7:0]        word_clk;

    assign selected        = stream_page && (stream_index == 2'(s));
    assign config_write    = write && selected && (stream_offset <= OFFSET_FRAME_HI);
    assign key_write       = config_write && (stream_offset <= OFFSET_KEY3);
    assign config_refused  = config_write && (enable[s] || (key_write && loading[s]));
    assign config_accepted = config_write && !config_refused;
    assign key_accepted    = config_accepted && key_write;
    assign ctrl_write      = write && selected && (stream_offset == OFFSET_CTRL);
    assign status_write    = write && selected && (stream_offset == OFFSET_STATUS);

    // Control word
    // Load checks use the state before the write, so clearing enable together with load is a refused load.
    assign request_enable = command_wdata[0];
    assign request_load   = command_wdata[1];
    assign enable_refused = !keys_valid[s] || bist_stop;
    assign ctrl_refused   = ctrl_write && ((request_enable && request_load) || (request_load && (enable[s] || load_blocked)) || (request_enable && !enable[s] && enable_refused));
    assign ctrl_load      = ctrl_write && request_load && !request_enable && !enable[s] && !load_blocked;
    assign ctrl_set       = ctrl_write && request_enable && !request_load && !enable[s] && !enable_refused;
    assign ctrl_clear     = ctrl_write && !request_enable;

    // Configuration words, one gated group each
    // The gated clocks also run in reset, because a simulation that starts with the reset already low
    // gives these flops no reset edge.
    for (genvar w = 0; w < 8; w++) begin : g_word
      hrc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((config_accepted && (stream_offset == 4'(w))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    for (genvar w = 0; w < 4; w++) begin : g_key
      always_ff @(posedge word_clk[w] or negedge rst_n) begin
        if (!rst_n) begin
          key_word[w] <= '0;
        end else begin
          key_word[w] <= command_wdata;
        end
      end
    end

    always_ff @(posedge word_clk[3'(OFFSET_IV_HI)] or negedge rst_n) begin
      if (!rst_n) begin
        iv_hi <= '0;
      end else begin
        iv_hi <= command_wdata;
      end
    end

    always_ff @(posedge word_clk[3'(OFFSET_IV_LO)] or negedge rst_n) begin
      if (!rst_n) begin
        iv_lo <= '0;
      end else begin
        iv_lo <= command_wdata;
      end
    end

    always_ff @(posedge word_clk[3'(OFFSET_CTR)] or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else begin
        counter <= command_wdata;
      end
    end

    always_ff @(posedge word_clk[3'(OFFSET_FRAME_LO)] or negedge rst_n) begin
      if (!rst_n) begin
        frame_lo <= '0;
      end else begin
        frame_lo <= command_wdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_hi <= '0;
      end else if (config_accepted && (stream_offset == OFFSET_FRAME_HI)) begin
        frame_hi <= command_wdata[6:0];
      end
    end

    // KEY0 holds the first AES byte in its top bits
    assign session_key[s] = {key_word[0], key_word[1], key_word[2], key_word[3]};
    assign iv[s]          = {iv_hi, iv_lo};
    assign stream_ctr[s]  = counter;
    assign init_frame[s]  = {frame_hi, frame_lo};

    // Control and status state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[s]         <= 1'b0;
        load_start[s]     <= 1'b0;
        loading[s]        <= 1'b0;
        keys_valid[s]     <= 1'b0;
        align_sticky[s]   <= 1'b0;
        refused_sticky[s] <= 1'b0;
      end else begin
        load_start[s] <= ctrl_load;

        if (bist_stop || ctrl_clear) begin
          enable[s] <= 1'b0;
        end else if (ctrl_set) begin
          enable[s] <= 1'b1;
        end

        if (bist_stop || expand_done[s]) begin
          loading[s] <= 1'b0;
        end else if (ctrl_load) begin
          loading[s] <= 1'b1;
        end

        if (bist_stop || key_accepted || ctrl_load) begin
          keys_valid[s] <= 1'b0;
        end else if (expand_done[s]) begin
          keys_valid[s] <= 1'b1;
        end

        // The flag follows the registered stream state, as the hold does,
        // so a word in the cycle of a disable sees the states before it.
        if (align_error && (stream_state[s] != 2'd0)) begin
          align_sticky[s] <= 1'b1;
        end else if (status_write && command_wdata[3]) begin
          align_sticky[s] <= 1'b0;
        end

        if (config_refused || ctrl_refused) begin
          refused_sticky[s] <= 1'b1;
        end else if (status_write && command_wdata[4]) begin
          refused_sticky[s] <= 1'b0;
        end
      end
    end

    // Read data of this stream
    always_comb begin
      case (stream_offset)
        OFFSET_IV_HI:    stream_read[s] = iv_hi;
        OFFSET_IV_LO:    stream_read[s] = iv_lo;
        OFFSET_CTR:      stream_read[s] = counter;
        OFFSET_FRAME_LO: stream_read[s] = frame_lo;
        OFFSET_FRAME_HI: stream_read[s] = {25'd0, frame_hi};
        OFFSET_CTRL:     stream_read[s] = {31'd0, enable[s]};
        OFFSET_STATUS:   stream_read[s] = {26'd0, loading[s], refused_sticky[s], align_sticky[s], stream_state[s], keys_valid[s]};
        OFFSET_NEXT_LO:  stream_read[s] = next_frame[s][31:0];
        OFFSET_NEXT_HI:  stream_read[s] = {25'd0, next_frame[s][38:32]};
        default:         stream_read[s] = '0;
      endcase
    end

  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] global_read;
  logic [31:0] read_value;

  always_comb begin
    case (global_word)
      ADDR_ID:          global_read = ID_VALUE;
      ADDR_FRAME_LEN:   global_read = {16'd0, frame_len};
      ADDR_FUSE_STATUS: global_read = {31'd0, fuse_loaded};
      ADDR_BIST_STATUS: global_read = {6'd0, bist_fail_flags, 14'd0, bist_fail, bist_done};
      ADDR_GSTATUS:     global_read = {30'd0, gstatus_refused, gstatus_align};
      ADDR_REVISION:    global_read = REVISION_VALUE;
      default:          global_read = '0;
    endcase
  end

  always_comb begin
    if (global_hit) begin
      read_value = global_read;
    end else if (stream_page && (stream_index != 2'd3)) begin
      read_value = stream_read[stream_index];
    end else begin
      read_value = '0;
    end
  end

  // Read data register, no reset, stable while xfer_ack is high
  hrc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access && !command_we),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xfer_rdata <= read_value;
  end

endmodule
