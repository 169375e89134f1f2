diff -ru a/tb/hrc_cipher_tb.sv b/tb/hrc_cipher_tb.sv
--- a/tb/hrc_cipher_tb.sv
+++ b/tb/hrc_cipher_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [15:0] ADDR_FUSE_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_BIST_STATUS = 16'h000C;
   localparam logic [15:0] ADDR_GSTATUS     = 16'h0010;
+  localparam logic [15:0] ADDR_REVISION    = 16'h0014;
 
   localparam logic [15:0] OFFSET_KEY0      = 16'h0000;
   localparam logic [15:0] OFFSET_IV_HI     = 16'h0010;
@@ -28,8 +29,11 @@
   localparam logic [15:0] OFFSET_FRAME_HI  = 16'h0020;
   localparam logic [15:0] OFFSET_CTRL      = 16'h0024;
   localparam logic [15:0] OFFSET_STATUS    = 16'h0028;
+  localparam logic [15:0] OFFSET_NEXT_FRAME_LO = 16'h002C;
+  localparam logic [15:0] OFFSET_NEXT_FRAME_HI = 16'h0030;
 
   localparam logic [31:0] ID_VALUE         = 32'h4852_4302;
+  localparam logic [31:0] REVISION_VALUE   = 32'h0000_0001;
   localparam int          FRAME_LEN_RESET  = 32'h0400;
 
   // Minimum reset lengths of the specification
@@ -1132,6 +1136,7 @@
       "testmode":    run_testmode();
       "frames":      run_frames();
       "stalls":      run_stalls();
+      "next_frame":  run_next_frame();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ru a/tb/hrc_cipher_tests.svh b/tb/hrc_cipher_tests.svh
--- a/tb/hrc_cipher_tests.svh
+++ b/tb/hrc_cipher_tests.svh
@@ -271,6 +271,7 @@
 
     // reset values
     reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, 32'hffff_ffff, "REVISION");
     reg_expect(ADDR_FRAME_LEN, FRAME_LEN_RESET, 32'hffff_ffff, "FRAME_LEN reset");
     reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS reset");
     reg_expect(ADDR_GSTATUS, 32'h0, 32'hffff_ffff, "GSTATUS reset");
@@ -284,6 +285,7 @@
       end
       expect_stream_registers(s, "reset");
     end
+    expect_next_frames(init_frame, "reset");
 
     wait_fuse_loaded();
     reg_expect(ADDR_FUSE_STATUS, 32'h1, 32'hffff_ffff, "after load");
@@ -297,6 +299,7 @@
       init_frame[s][38:32] = high[6:0];
       expect_stream_registers(s, "read-back");
     end
+    expect_next_frames(init_frame, "disabled, after the initial numbers were written");
     reg_write(ADDR_FRAME_LEN, 32'habcd_0123);
     reg_expect(ADDR_FRAME_LEN, 32'h0000_0123, 32'hffff_ffff, "FRAME_LEN read-back");
     set_frame_len(32'h0040);
@@ -306,13 +309,27 @@
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_FUSE_STATUS, 32'h0);
     reg_write(ADDR_BIST_STATUS, 32'hffff_ffff);
+    reg_write(ADDR_REVISION, 32'h0);
     reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after write");
     reg_expect(ADDR_FUSE_STATUS, 32'h1, 32'hffff_ffff, "FUSE_STATUS after write");
     reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after write");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, 32'hffff_ffff, "REVISION after a write of 0");
+    reg_write(ADDR_REVISION, 32'hffff_fffe);
+    reg_expect(ADDR_REVISION, REVISION_VALUE, 32'hffff_ffff, "REVISION after a write of ones");
+    for (int s = 0; s < 3; s++) begin
+      reg_write(stream_addr(s, OFFSET_NEXT_FRAME_LO), ~init_frame[s][31:0]);
+      reg_write(stream_addr(s, OFFSET_NEXT_FRAME_HI), ~{25'h0, init_frame[s][38:32]});
+    end
+    expect_next_frames(init_frame, "disabled, after writes");
+    for (int s = 0; s < 3; s++) begin
+      reg_expect(stream_addr(s, OFFSET_STATUS), 32'h0, 32'h10, "no refused flag after writes to NEXT_FRAME");
+      expect_stream_registers(s, "after writes to NEXT_FRAME");
+    end
+    reg_expect(ADDR_GSTATUS, 32'h0, 32'hffff_ffff, "GSTATUS after writes to read-only registers");
 
     // unmapped addresses read zero and ignore writes
-    unmapped = '{16'h0002, 16'h0014, 16'h0018, 16'h00fc, 16'h0106, 16'h0111, 16'h012c, 16'h013c, 16'h01c0, 16'h01c4,
-                 16'h0200, 16'h8104, 16'hfffc};
+    unmapped = '{16'h0002, 16'h0016, 16'h0018, 16'h00fc, 16'h0106, 16'h0111, 16'h012e, 16'h0134, 16'h013c, 16'h0178,
+                 16'h01b4, 16'h01c0, 16'h01c4, 16'h0200, 16'h8104, 16'hfffc};
     // each upper address bit alone, so no bit can alias a global register
     // (bit 8 alone is the first stream page)
     for (int b = 5; b < 16; b++)
@@ -370,6 +387,12 @@
     end
     expect_stream_registers(1, "after refused writes");
     reg_expect(stream_addr(1, OFFSET_STATUS), 32'h3, 32'h3f, "keys valid after a refused key write");
+
+    // NEXT_FRAME writes while enabled
+    reg_write(stream_addr(1, OFFSET_NEXT_FRAME_LO), 32'h0);
+    reg_write(stream_addr(1, OFFSET_NEXT_FRAME_HI), 32'h7f);
+    reg_expect(stream_addr(1, OFFSET_STATUS), 32'h3, 32'h3f, "NEXT_FRAME writes while enabled");
+    expect_next_frames(init_frame, "stream 1 waiting, after writes");
     reg_write(stream_addr(1, OFFSET_CTRL), 32'h3);
     expect_refused(1, "load_keys while enabled");
     reg_expect(stream_addr(1, OFFSET_CTRL), 32'h1, 32'hffff_ffff, "CTRL after refused load_keys");
@@ -400,6 +423,14 @@
     reg_write(stream_addr(1, OFFSET_CTRL), 32'h1);
     expect_refused(1, "enable after a key write");
     reg_expect(stream_addr(1, OFFSET_KEY0 + 16'h8), 32'h0, 32'hffff_ffff, "KEY2 write-only");
+
+    // Both resets are pulsed and the fuse bank set to answer at once, so that the next frame checks that
+    // follow in this run start as after power-up.
+    fuse_delay = 0;
+    pulse_resets(1, 1);
+    wait_cycles(4);
+    expect_reset_registers("before the next frame checks");
+    check_next_frame();
   endtask
 
   // ----------------------------------------------------------------------
@@ -1172,3 +1203,560 @@
     wait_drained(100000);
     ready_percent = '{100, 100};
   endtask
+
+  // ----------------------------------------------------------------------
+  // Next frame number
+  // ----------------------------------------------------------------------
+
+  localparam int NEXT_FRAME_WORDS = 16;
+
+  // Each number is one before a carry into HI, and stream 2 also wraps at 2^39
+  localparam logic [38:0] CARRY_NUMBER [3] = '{39'h00_ffff_ffff, 39'h3f_ffff_ffff, 39'h7f_ffff_ffff};
+
+  typedef struct {
+    int          stream;
+    bit          high;
+    logic [31:0] value;
+    int          request;
+    int          acknowledge;
+  } frame_read_t;
+
+  // Frame starts counted since enable
+  bit stream_enabled[3] = '{0, 0, 0};
+  int enabled_at_word[3] = '{0, 0, 0};
+
+  task automatic enable_counted(input int s);
+    enabled_at_word[s] = accepted_words.size();
+    stream_enabled[s] = 1;
+    enable_stream(s);
+  endtask
+
+  task automatic disable_counted(input int s);
+    disable_stream(s);
+    stream_enabled[s] = 0;
+  endtask
+
+  task automatic set_initial_frame(input int s, input logic [38:0] frame);
+    reg_write(stream_addr(s, OFFSET_FRAME_LO), frame[31:0]);
+    reg_write(stream_addr(s, OFFSET_FRAME_HI), {25'h0, frame[38:32]});
+    init_frame[s] = frame;
+  endtask
+
+  task automatic read_frame_half(input int s, input bit high, output frame_read_t result);
+    logic [31:0] data;
+    reg_read(stream_addr(s, high ? OFFSET_NEXT_FRAME_HI : OFFSET_NEXT_FRAME_LO), data);
+    result.stream = s;
+    result.high = high;
+    result.value = data;
+    result.request = request_edge;
+    result.acknowledge = acknowledge_edge;
+  endtask
+
+  // HI, LO, HI rule
+  task automatic read_next_frame(input int s, output logic [38:0] number, output bit settled,
+                                 ref frame_read_t reads[$], ref int retries);
+    frame_read_t first_high;
+    frame_read_t low;
+    frame_read_t second_high;
+    settled = 0;
+    for (int attempt = 0; attempt < 4 && !settled; attempt++) begin
+      read_frame_half(s, 1, first_high);
+      read_frame_half(s, 0, low);
+      read_frame_half(s, 1, second_high);
+      reads.push_back(first_high);
+      reads.push_back(low);
+      reads.push_back(second_high);
+      number = {second_high.value[6:0], low.value};
+      settled = first_high.value === second_high.value && second_high.value[31:7] === 25'h0;
+      if (!settled)
+        retries++;
+    end
+  endtask
+
+  // All three streams, one line
+  task automatic expect_next_frames(input logic [38:0] expected[3], input string what);
+    string detail;
+    detail = "";
+    for (int s = 0; s < 3; s++) begin
+      frame_read_t reads[$];
+      logic [38:0] number;
+      bit          settled;
+      int          retries;
+      retries = 0;
+      read_next_frame(s, number, settled, reads, retries);
+      if (number !== expected[s] || retries != 0)
+        detail = {detail, $sformatf(" stream %0d HI %08h LO %08h HI %08h, expected %010h;", s, reads[0].value,
+                                    reads[1].value, reads[2].value, expected[s])};
+    end
+    if (detail != "")
+      fail({what, ": next frame number", detail});
+  endtask
+
+  // Edges at which frame start w can advance the count: the edge after it is accepted or, for a frame start
+  // held after an alignment error, its release. The release is taken as three edges before the word is
+  // presented, as for any word leaving the input register, so the sinks must be ready throughout.
+  function automatic void advance_edges(input int w, output int earliest, output int latest);
+    upstream_word_t word;
+    bit             held;
+    word = accepted_words[w];
+    held = word.early;
+    for (int i = w - 1; i >= 0 && !accepted_words[i].sof; i--)
+      if (accepted_words[i].late)
+        held = 1;
+    earliest = word.edge_number + 1;
+    latest = word.edge_number + 1;
+    if (held) begin
+      latest = (word.taken[0] < word.taken[1] ? word.taken[0] : word.taken[1]) - 1;
+      if (latest - 3 > earliest)
+        earliest = latest - 3;
+    end
+  endfunction
+
+  // Frame starts of stream s that had surely, and that may have, advanced the count at a core edge after
+  // edge first and before edge last
+  function automatic void frame_starts_between(input int s, input int first, input int last, output int surely,
+                                               output int maybe);
+    int earliest;
+    int latest;
+    surely = 0;
+    maybe = 0;
+    if (!stream_enabled[s])
+      return;
+    for (int w = enabled_at_word[s]; w < decided_count[s]; w++)
+      if (accepted_words[w].sof && accepted_words[w].run[s]) begin
+        advance_edges(w, earliest, latest);
+        if (latest <= first)
+          surely++;
+        if (earliest <= last)
+          maybe++;
+      end
+  endfunction
+
+  function automatic bit half_matches(input frame_read_t result, input logic [38:0] number);
+    return result.high ? result.value === {25'h0, number[38:32]} : result.value === number[31:0];
+  endfunction
+
+  // A read in traffic returns the number as it stood at one core edge between its request and acknowledge
+  function automatic bit read_fits(input frame_read_t result);
+    int surely;
+    int maybe;
+    frame_starts_between(result.stream, result.request, result.acknowledge, surely, maybe);
+    for (int k = surely; k <= maybe; k++)
+      if (half_matches(result, init_frame[result.stream] + 39'(k)))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic bit number_fits(input int s, input logic [38:0] number, input int first, input int last);
+    int surely;
+    int maybe;
+    frame_starts_between(s, first, last, surely, maybe);
+    for (int k = surely; k <= maybe; k++)
+      if (number === init_frame[s] + 39'(k))
+        return 1;
+    return 0;
+  endfunction
+
+  // Count once traffic has drained
+  function automatic logic [38:0] counted_next_frame(input int s);
+    int surely;
+    int maybe;
+    frame_starts_between(s, cycle, cycle, surely, maybe);
+    return init_frame[s] + 39'(surely);
+  endfunction
+
+  function automatic string describe_read(input frame_read_t result);
+    return $sformatf("stream %0d %s %08h, request at edge %0d, acknowledge at edge %0d", result.stream,
+                     result.high ? "HI" : "LO", result.value, result.request, result.acknowledge);
+  endfunction
+
+  // Reads judged after draining
+  task automatic judge_reads(ref frame_read_t reads[$], input string what);
+    int    wrong;
+    string first_wrong;
+    wrong = 0;
+    foreach (reads[i])
+      if (!read_fits(reads[i])) begin
+        if (wrong == 0)
+          first_wrong = describe_read(reads[i]);
+        wrong++;
+      end
+    if (wrong > 0)
+      fail($sformatf("%s: %0d of %0d next frame reads fit no number of their transfer, first %s", what, wrong,
+                     reads.size(), first_wrong));
+  endtask
+
+  // Reads at each offset around a frame start, on a number before a carry: every read gives the old or the
+  // new number and both are seen. The reads are NEXT_FRAME_LO alone, NEXT_FRAME_HI alone, then HI, LO, HI.
+  task automatic sweep_frame_start();
+    string names[3];
+    int    offsets[3];
+    int    steps[3];
+    int    wrong;
+    int    total;
+    string first_wrong;
+    string missing;
+
+    names = '{"NEXT_FRAME_LO", "NEXT_FRAME_HI", "HI, LO, HI"};
+    offsets = '{16, 16, 36};
+    steps = '{1, 1, 2};
+    wrong = 0;
+    total = 0;
+    first_wrong = "";
+    missing = "";
+    for (int kind = 0; kind < 3; kind++) begin
+      int retries[3];
+      int old_count[3];
+      int new_count[3];
+      for (int s = 0; s < 3; s++) begin
+        retries[s] = 0;
+        old_count[s] = 0;
+        new_count[s] = 0;
+        for (int offset = 0; offset < offsets[kind] * steps[kind]; offset += steps[kind]) begin
+          frame_read_t reads[$];
+          logic [38:0] number;
+          bit          settled;
+          int          repeats;
+          int          start;
+
+          // one frame on the number before, so the swept frame start is taken while running
+          disable_counted(s);
+          set_initial_frame(s, CARRY_NUMBER[s] - 39'd1);
+          enable_counted(s);
+          wait_cycles(START_MARGIN);
+          queue_frame(NEXT_FRAME_WORDS);
+          wait_drained();
+
+          start = next_word_index();
+          fork
+            begin
+              if (kind < 2) begin
+                frame_read_t result;
+                read_frame_half(s, kind == 1, result);
+                reads.push_back(result);
+              end else begin
+                repeats = 0;
+                read_next_frame(s, number, settled, reads, repeats);
+                retries[s] += repeats;
+              end
+            end
+            begin
+              wait (reg_req === 1'b1);
+              wait_cycles(offset);
+              queue_frame(NEXT_FRAME_WORDS);
+            end
+          join
+          wait_drained();
+
+          if (decided_count[s] <= start || !accepted_words[start].run[s])
+            fail($sformatf("%s sweep: stream %0d did not begin the frame at offset %0d", names[kind], s, offset));
+          foreach (reads[i]) begin
+            total++;
+            if (!read_fits(reads[i])) begin
+              if (wrong == 0)
+                first_wrong = $sformatf("%s at offset %0d, frame start accepted at edge %0d",
+                                        describe_read(reads[i]), offset, accepted_words[start].edge_number);
+              wrong++;
+            end
+          end
+          if (kind < 2) begin
+            if (half_matches(reads[0], CARRY_NUMBER[s]))
+              old_count[s]++;
+            else if (half_matches(reads[0], CARRY_NUMBER[s] + 39'd1))
+              new_count[s]++;
+          end else begin
+            total++;
+            if (!settled || !number_fits(s, number, reads[0].request, reads[reads.size() - 1].acknowledge)) begin
+              if (wrong == 0)
+                first_wrong = $sformatf("stream %0d HI, LO, HI number %010h at offset %0d", s, number, offset);
+              wrong++;
+            end
+            if (number === CARRY_NUMBER[s])
+              old_count[s]++;
+            else if (number === CARRY_NUMBER[s] + 39'd1)
+              new_count[s]++;
+          end
+        end
+        if (old_count[s] == 0 || new_count[s] == 0)
+          missing = {missing, $sformatf(" %s stream %0d %0d old and %0d new;", names[kind], s, old_count[s],
+                                        new_count[s])};
+        if (kind == 2 && retries[s] == 0)
+          missing = {missing, $sformatf(" %s stream %0d never repeated;", names[kind], s)};
+      end
+      $display("%s sweep: old and new number by stream %0d/%0d %0d/%0d %0d/%0d, HI retries %0d %0d %0d", names[kind],
+               old_count[0], new_count[0], old_count[1], new_count[1], old_count[2], new_count[2], retries[0],
+               retries[1], retries[2]);
+    end
+
+    if (wrong > 0)
+      fail($sformatf("frame start sweep: %0d of %0d reads fit no number of their transfer, first %s", wrong, total,
+                     first_wrong));
+    if (missing != "")
+      fail({"frame start sweep did not see both numbers:", missing});
+  endtask
+
+  // Reads across the hold of an early frame start
+  task automatic sweep_held_start(input int delays);
+    int    during_hold;
+    int    after_release;
+    int    wrong;
+    int    shortest;
+    int    longest;
+    string first_wrong;
+
+    during_hold = 0;
+    after_release = 0;
+    wrong = 0;
+    shortest = NEVER;
+    longest = 0;
+    first_wrong = "";
+    for (int delay = 0; delay < delays; delay++) begin
+      frame_read_t result;
+      int          s;
+      int          early;
+      int          accepted;
+      int          earliest;
+      int          latest;
+
+      s = delay % 3;
+      early = next_word_index() + NEXT_FRAME_WORDS + 6;
+      fork
+        begin
+          queue_frame(NEXT_FRAME_WORDS);
+          queue_frame(6);
+          queue_frame(NEXT_FRAME_WORDS);
+        end
+        begin
+          wait (accepted_words.size() > early);
+          wait_cycles(delay);
+          read_frame_half(s, 0, result);
+        end
+      join
+      wait_drained();
+
+      if (!accepted_words[early].early) begin
+        fail($sformatf("held frame start sweep: word %0d is not an early frame start", early));
+        continue;
+      end
+      accepted = accepted_words[early].edge_number;
+      advance_edges(early, earliest, latest);
+      if (latest - 3 - accepted < shortest)
+        shortest = latest - 3 - accepted;
+      if (latest - 3 - accepted > longest)
+        longest = latest - 3 - accepted;
+      if (result.request >= accepted && result.acknowledge < earliest)
+        during_hold++;
+      else if (result.request >= latest)
+        after_release++;
+      if (!read_fits(result)) begin
+        if (wrong == 0)
+          first_wrong = $sformatf("%s, early frame start accepted at edge %0d and presented at edge %0d",
+                                  describe_read(result), accepted, latest);
+        wrong++;
+      end
+    end
+    clear_sticky();
+
+    $display("held frame start sweep: %0d reads, %0d during the hold, %0d after the release, hold %0d to %0d cycles",
+             delays, during_hold, after_release, shortest, longest);
+    if (wrong > 0)
+      fail($sformatf("held frame start sweep: %0d of %0d reads fit no number of their transfer, first %s", wrong,
+                     delays, first_wrong));
+    if (during_hold == 0 || after_release == 0)
+      fail($sformatf("held frame start sweep: %0d reads during the hold and %0d after the release", during_hold,
+                     after_release));
+  endtask
+
+  // Next frame checks from reset values
+  task automatic check_next_frame();
+    logic [38:0] expected[3];
+    logic [38:0] zero[3];
+
+    source_gap_percent = 0;
+    ready_percent = '{100, 100};
+    zero = '{39'h0, 39'h0, 39'h0};
+
+    // revision and reset values
+    reg_write(ADDR_REVISION, 32'h0);
+    reg_expect(ADDR_REVISION, REVISION_VALUE, 32'hffff_ffff, "REVISION after a write");
+    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
+    expect_next_frames(zero, "after reset");
+    wait_fuse_loaded();
+
+    // disabled
+    set_frame_len(NEXT_FRAME_WORDS);
+    for (int s = 0; s < 3; s++) begin
+      write_stream_config(s, random128(), {random32(), random32()}, random32(), CARRY_NUMBER[s]);
+      load_keys(s);
+    end
+    expect_next_frames(init_frame, "disabled");
+
+    // waiting, no frame begun
+    for (int s = 0; s < 3; s++)
+      enable_counted(s);
+    wait_cycles(START_MARGIN);
+    for (int s = 0; s < 3; s++)
+      check_stream_state(s, 1, "waiting before traffic");
+    expect_next_frames(init_frame, "waiting");
+
+    // running, carry into HI
+    queue_frame(NEXT_FRAME_WORDS);
+    wait_drained();
+    expected = '{39'h01_0000_0000, 39'h40_0000_0000, 39'h00_0000_0000};
+    for (int s = 0; s < 3; s++)
+      check_stream_state(s, 2, "running after one frame");
+    expect_next_frames(expected, "running after the carry");
+
+    // writes ignored without a flag
+    for (int s = 0; s < 3; s++) begin
+      reg_write(stream_addr(s, OFFSET_NEXT_FRAME_LO), random32());
+      reg_write(stream_addr(s, OFFSET_NEXT_FRAME_HI), random32());
+    end
+    expect_next_frames(expected, "running, after writes");
+    for (int s = 0; s < 3; s++)
+      reg_expect(stream_addr(s, OFFSET_STATUS), 32'h5, 32'h3f, "running, no flag after writes to NEXT_FRAME");
+    reg_expect(ADDR_GSTATUS, 32'h0, 32'h3, "no flag after writes to NEXT_FRAME");
+
+    // waiting after a late word
+    queue_words(1);
+    wait_drained();
+    for (int s = 0; s < 3; s++)
+      reg_expect(stream_addr(s, OFFSET_STATUS), 32'ha, 32'he, "waiting after a late word");
+    expect_next_frames(expected, "waiting after a late word");
+    clear_sticky();
+
+    // recovery
+    queue_frame(NEXT_FRAME_WORDS);
+    wait_drained();
+    for (int s = 0; s < 3; s++) begin
+      check_stream_state(s, 2, "running after recovery");
+      expected[s] = expected[s] + 39'd1;
+    end
+    expect_next_frames(expected, "running after recovery");
+
+    // disabled, new initial numbers
+    for (int s = 0; s < 3; s++) begin
+      disable_counted(s);
+      set_initial_frame(s, {7'(random32()), random32()});
+    end
+    expect_next_frames(init_frame, "disabled with new initial numbers");
+
+    // late word before any frame start
+    for (int s = 0; s < 3; s++)
+      enable_counted(s);
+    wait_cycles(START_MARGIN);
+    queue_words(1);
+    wait_drained();
+    for (int s = 0; s < 3; s++)
+      reg_expect(stream_addr(s, OFFSET_STATUS), 32'ha, 32'he, "waiting after a late word, no frame begun");
+    expect_next_frames(init_frame, "waiting after a late word, no frame begun");
+    clear_sticky();
+
+    // no stream was running at that error, so the first frame start may come before block 0 is ready
+    queue_frame(NEXT_FRAME_WORDS);
+    wait_drained();
+    wait_cycles(FLUSH_MARGIN);
+    queue_frame(NEXT_FRAME_WORDS);
+    wait_drained();
+    for (int s = 0; s < 3; s++) begin
+      check_stream_state(s, 2, "running after recovery, no frame begun before");
+      expected[s] = counted_next_frame(s);
+      if (expected[s] - init_frame[s] == 39'd0)
+        fail($sformatf("stream %0d began no frame after recovery", s));
+    end
+    expect_next_frames(expected, "running after recovery, no frame begun before");
+
+    // frame start sweep
+    sweep_frame_start();
+
+    // held frame start sweep
+    sweep_held_start(45);
+
+    // register-port reset in traffic
+    begin
+      frame_read_t reads[$];
+      start_feeder(NEXT_FRAME_WORDS);
+      wait_cycles(200 + random_below(100));
+      fork
+        pulse_resets(0, 1);
+        begin
+          frame_read_t result;
+          wait (reg_rst_n === 1'b0);
+          wait (reg_rst_n === 1'b1);
+          for (int i = 0; i < 6; i++) begin
+            read_frame_half((i + 1) % 3, i % 2, result);
+            reads.push_back(result);
+          end
+        end
+      join
+      for (int s = 0; s < 3; s++)
+        check_stream_state(s, 2, "running after the register-port reset");
+      stop_feeder();
+      wait_drained();
+      judge_reads(reads, "after the register-port reset");
+      for (int s = 0; s < 3; s++)
+        expected[s] = counted_next_frame(s);
+      expect_next_frames(expected, "after the register-port reset, drained");
+    end
+
+    // core reset in traffic
+    start_feeder(NEXT_FRAME_WORDS);
+    wait_cycles(200 + random_below(100));
+    fork
+      pulse_resets(1, 0);
+      begin
+        logic [31:0] data;
+        wait (rst_n === 1'b0);
+        #(CORE_RESET_NS / 4.0);
+        reg_read(stream_addr(2, OFFSET_NEXT_FRAME_LO), data);
+        if (data !== 32'h0)
+          fail($sformatf("first access after the core reset: stream 2 NEXT_FRAME_LO %08h, expected 0", data));
+      end
+    join
+    for (int s = 0; s < 3; s++) begin
+      stream_enabled[s] = 0;
+      iv[s] = 0;
+      stream_counter[s] = 0;
+      init_frame[s] = 0;
+    end
+    expect_next_frames(zero, "after the core reset");
+    stop_feeder();
+    wait_drained();
+    wait_fuse_loaded();
+    change_frame_len(NEXT_FRAME_WORDS);
+
+    // BIST disables every stream
+    for (int s = 0; s < 3; s++) begin
+      random_stream_config(s);
+      load_keys(s);
+    end
+    clear_sticky();
+    for (int s = 0; s < 3; s++)
+      enable_counted(s);
+    wait_cycles(START_MARGIN);
+    queue_frame(NEXT_FRAME_WORDS);
+    queue_frame(NEXT_FRAME_WORDS);
+    wait_drained();
+    for (int s = 0; s < 3; s++)
+      if (counted_next_frame(s) - init_frame[s] != 39'd2)
+        fail($sformatf("stream %0d began %0d of 2 frames before BIST", s, counted_next_frame(s) - init_frame[s]));
+    fork
+      bist_start("BIST", 0);
+      begin
+        wait_cycles(60);
+        set_initial_frame(1, {7'(random32()), random32()});
+        expect_next_frames(init_frame, "during BIST, stream 1 with a new initial number");
+      end
+    join
+    for (int s = 0; s < 3; s++)
+      stream_enabled[s] = 0;
+    expect_after_bist("BIST");
+    expect_next_frames(init_frame, "after BIST");
+    #(2.1);
+    bist_en = 0;
+  endtask
+
+  task automatic run_next_frame();
+    power_up();
+    check_next_frame();
+  endtask
