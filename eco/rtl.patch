diff -ru a/rtl/hrc_cipher.sv b/rtl/hrc_cipher.sv
--- a/rtl/hrc_cipher.sv
+++ b/rtl/hrc_cipher.sv
@@ -94,6 +94,7 @@
   logic [2:0][63:0]    iv;
   logic [2:0][31:0]    stream_ctr;
   logic [2:0][38:0]    init_frame;
+  logic [2:0][38:0]    next_frame;
   logic [2:0]          enable;
   logic [2:0]          load_start;
   logic [15:0]         frame_len;
@@ -140,6 +141,7 @@
     .iv              (iv),
     .stream_ctr      (stream_ctr),
     .init_frame      (init_frame),
+    .next_frame      (next_frame),
     .enable          (enable),
     .load_start      (load_start),
     .frame_len       (frame_len),
@@ -354,7 +356,8 @@
       .frame_start   (frame_start[s]),
       .issue         (issue[s]),
       .block_pending (block_pending[s]),
-      .ctr_block     (ctr_block[s])
+      .ctr_block     (ctr_block[s]),
+      .next_frame    (next_frame[s])
     );
 
     hrc_ks_fifo u_ks_fifo (
diff -ru a/rtl/hrc_regfile.sv b/rtl/hrc_regfile.sv
--- a/rtl/hrc_regfile.sv
+++ b/rtl/hrc_regfile.sv
@@ -18,6 +18,7 @@
   output logic [2:0][63:0]    iv,
   output logic [2:0][31:0]    stream_ctr,
   output logic [2:0][38:0]    init_frame,
+  input  logic [2:0][38:0]    next_frame,
   output logic [2:0]          enable,
   output logic [2:0]          load_start,
   output logic [15:0]         frame_len,
@@ -39,12 +40,14 @@
 
   localparam logic [31:0] ID_VALUE          = 32'h4852_4300 + ROUND_UNITS;
   localparam logic [15:0] FRAME_LEN_DEFAULT = 16'h0400;
+  localparam logic [31:0] REVISION_VALUE    = 32'd1;
 
   localparam logic [2:0] ADDR_ID          = 3'd0;
   localparam logic [2:0] ADDR_FRAME_LEN   = 3'd1;
   localparam logic [2:0] ADDR_FUSE_STATUS = 3'd2;
   localparam logic [2:0] ADDR_BIST_STATUS = 3'd3;
   localparam logic [2:0] ADDR_GSTATUS     = 3'd4;
+  localparam logic [2:0] ADDR_REVISION    = 3'd5;
 
   localparam logic [3:0] OFFSET_KEY3     = 4'd3;
   localparam logic [3:0] OFFSET_IV_HI    = 4'd4;
@@ -54,6 +57,8 @@
   localparam logic [3:0] OFFSET_FRAME_HI = 4'd8;
   localparam logic [3:0] OFFSET_CTRL     = 4'd9;
   localparam logic [3:0] OFFSET_STATUS   = 4'd10;
+  localparam logic [3:0] OFFSET_NEXT_LO  = 4'd11;
+  localparam logic [3:0] OFFSET_NEXT_HI  = 4'd12;
 
   logic        req_sync;
   logic        start;
@@ -138,9 +143,9 @@
 
   assign write             = access && command_we;
   assign global_word       = command_addr[4:2];
-  assign global_word_valid = (global_word <= ADDR_GSTATUS);
+  assign global_word_valid = (global_word <= ADDR_REVISION);
   assign global_hit        = (command_addr[15:5] == 11'd0) && (command_addr[1:0] == 2'd0) && global_word_valid;
-  assign stream_page       = (command_addr[15:8] == 8'h01) && (command_addr[1:0] == 2'd0) && (command_addr[5:2] <= OFFSET_STATUS);
+  assign stream_page       = (command_addr[15:8] == 8'h01) && (command_addr[1:0] == 2'd0) && (command_addr[5:2] <= OFFSET_NEXT_HI);
   assign stream_index      = command_addr[7:6];
   assign stream_offset     = command_addr[5:2];
 
@@ -367,6 +372,8 @@
         OFFSET_FRAME_HI: stream_read[s] = {25'd0, frame_hi};
         OFFSET_CTRL:     stream_read[s] = {31'd0, enable[s]};
         OFFSET_STATUS:   stream_read[s] = {26'd0, loading[s], refused_sticky[s], align_sticky[s], stream_state[s], keys_valid[s]};
+        OFFSET_NEXT_LO:  stream_read[s] = next_frame[s][31:0];
+        OFFSET_NEXT_HI:  stream_read[s] = {25'd0, next_frame[s][38:32]};
         default:         stream_read[s] = '0;
       endcase
     end
@@ -387,6 +394,7 @@
       ADDR_FUSE_STATUS: global_read = {31'd0, fuse_loaded};
       ADDR_BIST_STATUS: global_read = {6'd0, bist_fail_flags, 14'd0, bist_fail, bist_done};
       ADDR_GSTATUS:     global_read = {30'd0, gstatus_refused, gstatus_align};
+      ADDR_REVISION:    global_read = REVISION_VALUE;
       default:          global_read = '0;
     endcase
   end
diff -ru a/rtl/hrc_stream_ctr.sv b/rtl/hrc_stream_ctr.sv
--- a/rtl/hrc_stream_ctr.sv
+++ b/rtl/hrc_stream_ctr.sv
@@ -15,7 +15,8 @@
   input  logic         frame_start,
   input  logic         issue,
   output logic         block_pending,
-  output logic [127:0] ctr_block
+  output logic [127:0] ctr_block,
+  output logic [38:0]  next_frame
 );
 
   // Frame increment with carry lookahead by bytes, because a 39-bit ripple
@@ -44,7 +45,6 @@
     return value ^ carry;
   endfunction
 
-  logic [38:0] next_frame;
   logic [38:0] block_frame;
   logic [13:0] block_number;
   logic [13:0] last_block;
