// ----------------------------------------------------------------------
// hrc_cipher.sv     HDCP 2.3 repeater cipher block top level
// ----------------------------------------------------------------------

module hrc_cipher #(
  parameter int ROUND_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic [31:0] up_data,
  input  logic        up_sof,

  output logic        dn0_valid,
  input  logic        dn0_ready,
  output logic [31:0] dn0_data,
  output logic        dn0_sof,
  output logic        dn1_valid,
  input  logic        dn1_ready,
  output logic [31:0] dn1_data,
  output logic        dn1_sof,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        fuse_req,
  output logic [1:0]  fuse_addr,
  input  logic        fuse_ack,
  input  logic [31:0] fuse_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // ----------------------------------------------------------------------
  // Resets and synchronizers
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic bist_en_sync;

  hrc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  hrc_reset_sync u_port_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (port_rst_n)
  );

  hrc_sync #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (bist_en),
    .sync_out (bist_en_sync)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

  // ----------------------------------------------------------------------
  // Register port and register file
  // ----------------------------------------------------------------------

  logic                xfer_req;
  logic                xfer_we;
  logic [15:0]         xfer_addr;
  logic [31:0]         xfer_wdata;
  logic                xfer_ack;
  logic [31:0]         xfer_rdata;

  logic [2:0][127:0]   session_key;
  logic [2:0][63:0]    iv;
  logic [2:0][31:0]    stream_ctr;
  logic [2:0][38:0]    init_frame;
  logic [2:0][38:0]    next_frame;
  logic [2:0]          enable;
  logic [2:0]          load_start;
  logic [15:0]         frame_len;

  logic [2:0]          expand_done;
  logic                expand_busy;
  logic [2:0][1:0]     stream_state;
  logic                align_error;
  logic                fuse_loaded;
  logic [127:0]        fuse_const;
  logic                bist_stop;
  logic [9:0]          bist_fail_flags;

  hrc_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (port_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  hrc_regfile #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_we         (xfer_we),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .session_key     (session_key),
    .iv              (iv),
    .stream_ctr      (stream_ctr),
    .init_frame      (init_frame),
    .next_frame      (next_frame),
    .enable          (enable),
    .load_start      (load_start),
    .frame_len       (frame_len),
    .keys_valid      (),
    .expand_done     (expand_done),
    .expand_busy     (expand_busy),
    .stream_state    (stream_state),
    .align_error     (align_error),
    .fuse_loaded     (fuse_loaded),
    .bist_stop       (bist_stop),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_flags (bist_fail_flags)
  );

  // ----------------------------------------------------------------------
  // Fuse loader
  // ----------------------------------------------------------------------

  hrc_fuse_loader u_fuse_loader (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .fuse_req    (fuse_req),
    .fuse_addr   (fuse_addr),
    .fuse_ack    (fuse_ack),
    .fuse_rdata  (fuse_rdata),
    .fuse_const  (fuse_const),
    .fuse_loaded (fuse_loaded)
  );

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------

  logic       core_idle;
  logic       bist_macro_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic [2:0] bist_pattern;
  logic       bist_compare_64;
  logic       bist_compare_256;
  logic       bist_clear;
  logic [9:0] macro_fail;

  hrc_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .bist_en_sync     (bist_en_sync),
    .bist_stop        (bist_stop),
    .core_idle        (core_idle),
    .bist_macro_en    (bist_macro_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_compare_64  (bist_compare_64),
    .bist_compare_256 (bist_compare_256),
    .bist_clear       (bist_clear),
    .macro_fail       (macro_fail),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .fail_flags       (bist_fail_flags)
  );

  // ----------------------------------------------------------------------
  // Key expander and key store
  // ----------------------------------------------------------------------

  logic [2:0][127:0] round0_key;
  logic [2:0]        inflight_any;
  logic              key_write_enable;
  logic              key_write_bank;
  logic [5:0]        key_write_address;
  logic [127:0]      key_write_data;
  logic              key_cache_write;
  logic [1:0]        key_cache_write_stream;
  logic [1:0]        key_cache_write_index;
  logic [1:0]        key_read;
  logic [1:0][5:0]   key_read_address;
  logic [1:0][127:0] bank_key;
  logic [1:0]        cache_stream;
  logic [1:0]        cache_index;
  logic [127:0]      cache_key;
  logic              key_stall;

  hrc_key_expand #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_key_expand (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .load_start         (load_start),
    .session_key        (session_key),
    .fuse_const         (fuse_const),
    .stream_inflight    (inflight_any),
    .abort              (bist_stop),
    .busy               (expand_busy),
    .done               (expand_done),
    .round0_key         (round0_key),
    .write_enable       (key_write_enable),
    .write_bank         (key_write_bank),
    .write_address      (key_write_address),
    .write_data         (key_write_data),
    .cache_write        (key_cache_write),
    .cache_write_stream (key_cache_write_stream),
    .cache_write_index  (key_cache_write_index)
  );

  hrc_key_store #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_key_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .read_enable        (key_read),
    .read_address       (key_read_address),
    .bank_key           (bank_key),
    .cache_stream       (cache_stream),
    .cache_index        (cache_index),
    .cache_key          (cache_key),
    .write_enable       (key_write_enable),
    .write_bank         (key_write_bank),
    .write_address      (key_write_address),
    .write_data         (key_write_data),
    .cache_write        (key_cache_write),
    .cache_write_stream (key_cache_write_stream),
    .cache_write_index  (key_cache_write_index),
    .bist_en            (bist_macro_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare_64),
    .bist_clear         (bist_clear),
    .bist_fail          (macro_fail[3:0])
  );

  // The loop holds its plan in every cycle in which the expander writes a key
  assign key_stall = key_write_enable | key_cache_write;

  // ----------------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------------

  logic [2:0]        stream_ready;
  logic [2:0][127:0] ctr_block;
  logic [2:0]        issue;
  logic              exit_valid;
  logic [1:0]        exit_stream;
  logic [127:0]      exit_block;

  hrc_engine #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stream_ready     (stream_ready),
    .ctr_block        (ctr_block),
    .issue            (issue),
    .round0_key       (round0_key),
    .inflight_any     (inflight_any),
    .exit_valid       (exit_valid),
    .exit_stream      (exit_stream),
    .exit_block       (exit_block),
    .key_stall        (key_stall),
    .key_read         (key_read),
    .key_read_address (key_read_address),
    .bank_key         (bank_key),
    .cache_stream     (cache_stream),
    .cache_index      (cache_index),
    .cache_key        (cache_key)
  );

  // ----------------------------------------------------------------------
  // Counter logic and keystream FIFOs
  // ----------------------------------------------------------------------

  logic [2:0]        stream_active;
  logic [2:0]        stream_running;
  logic [2:0]        stream_flush;
  logic [2:0]        frame_start;
  logic [2:0]        block_pending;
  logic [2:0]        fifo_space;
  logic [2:0]        fifo_busy;
  logic [2:0]        ks_take;
  logic [2:0]        ks_take_last;
  logic [2:0]        ks_head_valid;
  logic [2:0]        ks_second_valid;
  logic [2:0][1:0]   ks_word_index;
  logic [2:0][31:0]  ks_word;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    hrc_stream_ctr u_stream_ctr (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .iv            (iv[s]),
      .stream_ctr    (stream_ctr[s]),
      .init_frame    (init_frame[s]),
      .frame_len     (frame_len),
      .active        (stream_active[s]),
      .running       (stream_running[s]),
      .flush         (stream_flush[s]),
      .frame_start   (frame_start[s]),
      .issue         (issue[s]),
      .block_pending (block_pending[s]),
      .ctr_block     (ctr_block[s]),
      .next_frame    (next_frame[s])
    );

    hrc_ks_fifo u_ks_fifo (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .stop         (bist_stop),
      .flush        (stream_flush[s]),
      .issue        (issue[s]),
      .exit_valid   (exit_valid && (exit_stream == 2'(s))),
      .exit_block   (exit_block),
      .space        (fifo_space[s]),
      .take         (ks_take[s]),
      .take_last    (ks_take_last[s]),
      .head_valid   (ks_head_valid[s]),
      .second_valid (ks_second_valid[s]),
      .word_index   (ks_word_index[s]),
      .word         (ks_word[s]),
      .busy         (fifo_busy[s]),
      .bist_en      (bist_macro_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_compare (bist_compare_256),
      .bist_clear   (bist_clear),
      .bist_fail    (macro_fail[4 + 2*s +: 2])
    );
  end

  // The engine sees no stream while a BIST run owns the macros
  assign stream_ready = stream_active & block_pending & fifo_space & {3{!bist_stop}};

  assign core_idle = !(|inflight_any) && !expand_busy && !(|fifo_busy);

  // ----------------------------------------------------------------------
  // Data path
  // ----------------------------------------------------------------------

  hrc_datapath u_datapath (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .up_sof          (up_sof),
    .dn0_valid       (dn0_valid),
    .dn0_ready       (dn0_ready),
    .dn0_data        (dn0_data),
    .dn0_sof         (dn0_sof),
    .dn1_valid       (dn1_valid),
    .dn1_ready       (dn1_ready),
    .dn1_data        (dn1_data),
    .dn1_sof         (dn1_sof),
    .frame_len       (frame_len),
    .enable          (enable),
    .stop            (bist_stop),
    .ks_head_valid   (ks_head_valid),
    .ks_second_valid (ks_second_valid),
    .ks_word_index   (ks_word_index),
    .ks_word         (ks_word),
    .ks_take         (ks_take),
    .ks_take_last    (ks_take_last),
    .stream_active   (stream_active),
    .stream_running  (stream_running),
    .stream_flush    (stream_flush),
    .frame_start     (frame_start),
    .stream_state    (stream_state),
    .align_error     (align_error)
  );

endmodule
