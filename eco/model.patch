diff -ru a/model/hrc_model.py b/model/hrc_model.py
--- a/model/hrc_model.py
+++ b/model/hrc_model.py
@@ -12,6 +12,7 @@
 RUNNING = 2
 
 STREAMS = 3
+REVISION = 1
 STREAM_BASE = 0x0100
 STREAM_STRIDE = 0x40
 
@@ -231,6 +232,8 @@
             return int(self.bist_done) | (int(self.bist_fail) << 1) | (self.bist_flags << 16)
         if address == 0x0010:
             return int(self.align_error) | (int(self.global_refused) << 1)
+        if address == 0x0014:
+            return REVISION
 
         s, offset = self.decode(address)
         if s is None:
@@ -254,6 +257,10 @@
             return (int(stream.keys_valid) | (stream.state << 1)
                     | (int(stream.align_error) << 3) | (int(stream.refused) << 4)
                     | (int(stream.busy) << 5))
+        if offset == 0x2C:
+            return stream.next_frame() & MASK32
+        if offset == 0x30:
+            return stream.next_frame() >> 32
         return 0
 
     def decode(self, address):
@@ -261,7 +268,7 @@
             return None, None
         s = (address - STREAM_BASE) // STREAM_STRIDE
         offset = (address - STREAM_BASE) % STREAM_STRIDE
-        if offset > 0x28:
+        if offset > 0x30:
             return None, None
         return s, offset
 
@@ -368,6 +375,10 @@
         stream.state = DISABLED
         self.recovering.discard(s)
 
+        # A disabled stream reads back its initial frame number, not the
+        # frame after the last one it began.
+        stream.last_frame = None
+
     # BIST
     def bist_start(self):
         self.bist_en = True
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -77,6 +77,10 @@
     return (model.read(base(s) + 0x28) >> 1) & 3
 
 
+def next_frame(model, s):
+    return (model.read(base(s) + 0x30) << 32) | model.read(base(s) + 0x2C)
+
+
 # ----------------------------------------------------------------------
 # AES and counter block
 # ----------------------------------------------------------------------
@@ -273,6 +277,194 @@
 
 
 # ----------------------------------------------------------------------
+# Next frame number and revision
+# ----------------------------------------------------------------------
+
+def test_next_frame_disabled():
+    model = HrcModel()
+    assert all(next_frame(model, s) == 0 for s in range(3))
+
+    model = configured_model()
+    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
+    assert model.write(base(2) + 0x20, 0x55)
+    assert model.write(base(2) + 0x1C, 0x1234_5678)
+    assert model.read(base(2) + 0x30) == 0x55
+    assert model.read(base(2) + 0x2C) == 0x1234_5678
+
+    # Disabled after two frames: back to the initial frame number
+    enable(model, 0, 1)
+    send_frame(model, LENGTH)
+    send_frame(model, LENGTH, 100)
+    assert next_frame(model, 0) == INITIAL_FRAME + 2
+    assert model.write(base(0) + 0x24, 0x0)
+    assert next_frame(model, 0) == INITIAL_FRAME
+    assert next_frame(model, 1) == INITIAL_FRAME + 2
+
+
+def test_next_frame_waiting_and_running():
+    model = configured_model()
+    enable(model, 0, 1, 2)
+    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
+
+    # Stream 1 misses the first frame start and waits for the next one
+    model.accept_word(upstream(0), True, ready={0, 2})
+    assert next_frame(model, 0) == INITIAL_FRAME + 1
+    assert next_frame(model, 1) == INITIAL_FRAME
+    assert next_frame(model, 2) == INITIAL_FRAME + 1
+
+    send_frame(model, LENGTH - 1, 1, start=False)
+    assert next_frame(model, 0) == INITIAL_FRAME + 1
+    assert next_frame(model, 1) == INITIAL_FRAME
+
+    send_frame(model, LENGTH, 100)
+    assert all(state(model, s) == RUNNING for s in range(3))
+    assert next_frame(model, 0) == INITIAL_FRAME + 2
+    assert next_frame(model, 1) == INITIAL_FRAME + 1
+    assert next_frame(model, 2) == INITIAL_FRAME + 2
+
+
+def test_next_frame_after_late_word():
+    model = configured_model()
+    enable(model, 0, 1)
+    send_frame(model, LENGTH)
+    send_frame(model, LENGTH, 100)
+    enable(model, 2)
+    send_frame(model, 2, 200, start=False)
+    assert model.read(0x0010) & 1
+    assert all(state(model, s) == WAITING for s in range(3))
+
+    # The error leaves the count as it was
+    assert next_frame(model, 0) == INITIAL_FRAME + 2
+    assert next_frame(model, 1) == INITIAL_FRAME + 2
+    assert next_frame(model, 2) == INITIAL_FRAME
+
+    send_frame(model, LENGTH, 300)
+    assert next_frame(model, 0) == INITIAL_FRAME + 3
+    assert next_frame(model, 1) == INITIAL_FRAME + 3
+    assert next_frame(model, 2) == INITIAL_FRAME + 1
+
+
+def test_next_frame_after_early_frame_start():
+    model = configured_model()
+    enable(model, 0, 1)
+    send_frame(model, LENGTH)
+    send_frame(model, 5, 100)
+    enable(model, 2)
+    assert next_frame(model, 0) == INITIAL_FRAME + 2
+
+    # The model releases a held frame start as it is accepted, so the read
+    # during the hold is left to the testbench.
+    model.accept_word(upstream(200), True, ready=set())
+    assert model.read(0x0010) & 1
+    assert state(model, 0) == RUNNING
+    assert state(model, 2) == WAITING
+    assert next_frame(model, 0) == INITIAL_FRAME + 3
+    assert next_frame(model, 1) == INITIAL_FRAME + 3
+    assert next_frame(model, 2) == INITIAL_FRAME
+
+
+def test_next_frame_after_bist():
+    model = configured_model()
+    enable(model, 0, 1, 2)
+    send_frame(model, LENGTH)
+    send_frame(model, LENGTH, 100)
+    assert next_frame(model, 0) == INITIAL_FRAME + 2
+
+    model.bist_start()
+    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
+    send_frame(model, LENGTH, 200)
+    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
+    assert model.write(base(1) + 0x1C, 0x8000_0001)
+    assert next_frame(model, 1) == 0x8000_0001
+
+    model.bist_finish()
+    model.bist_release()
+    assert next_frame(model, 0) == INITIAL_FRAME
+    assert next_frame(model, 1) == 0x8000_0001
+
+
+def test_next_frame_after_core_reset():
+    model = configured_model()
+    assert model.write(base(0) + 0x20, 0x3C)
+    enable(model, 0, 1, 2)
+    send_frame(model, LENGTH)
+    assert model.read(base(0) + 0x30) == 0x3C
+    assert next_frame(model, 1) == INITIAL_FRAME + 1
+
+    model.core_reset()
+    for s in range(3):
+        assert model.read(base(s) + 0x2C) == 0
+        assert model.read(base(s) + 0x30) == 0
+
+
+def test_next_frame_carry():
+    model = configured_model()
+    assert model.write(base(0) + 0x1C, 0xFFFF_FFFF)
+    assert model.write(base(1) + 0x1C, 0xFFFF_FFFF)
+    assert model.write(base(1) + 0x20, 0x7F)
+    enable(model, 0, 1)
+    assert model.read(base(0) + 0x30) == 0x00
+    assert model.read(base(0) + 0x2C) == 0xFFFF_FFFF
+    assert model.read(base(1) + 0x30) == 0x7F
+
+    data = upstream(0)
+    dn0, _, _ = model.accept_word(data, True)
+    assert dn0 == data ^ keystream(0, 0x00_FFFF_FFFF, 0) ^ keystream(1, 0x7F_FFFF_FFFF, 0)
+    assert model.read(base(0) + 0x30) == 0x01
+    assert model.read(base(0) + 0x2C) == 0x0000_0000
+
+    # Frame numbers wrap at 2^39
+    assert model.read(base(1) + 0x30) == 0x00
+    assert model.read(base(1) + 0x2C) == 0x0000_0000
+
+
+def test_revision():
+    for units in (1, 2, 3):
+        model = HrcModel(round_units=units)
+        assert model.read(0x0000) == 0x4852_4300 + units
+        assert model.read(0x0014) == 1
+    model.core_reset()
+    assert model.read(0x0014) == 1
+
+
+def test_new_registers_ignore_writes():
+    model = configured_model()
+    enable(model, 1)
+    send_frame(model, LENGTH)
+
+    assert model.write(0x0014, 0xFFFF_FFFF)
+    assert model.read(0x0014) == 1
+    for s in range(3):
+        assert model.write(base(s) + 0x2C, 0xFFFF_FFFF)
+        assert model.write(base(s) + 0x30, 0xFFFF_FFFF)
+    assert next_frame(model, 0) == INITIAL_FRAME
+    assert next_frame(model, 1) == INITIAL_FRAME + 1
+
+    # No refusal flag, and the initial frame number is untouched
+    assert model.read(0x0010) == 0
+    for s in range(3):
+        assert model.read(base(s) + 0x28) & 0x10 == 0
+        assert model.read(base(s) + 0x1C) == INITIAL_FRAME
+        assert model.read(base(s) + 0x20) == 0
+
+
+def test_unmapped_beside_new_registers():
+    model = configured_model()
+    for s in range(3):
+        assert model.write(base(s) + 0x20, 0x2A)
+    enable(model, 0)
+    send_frame(model, LENGTH)
+    addresses = [0x0015, 0x0016, 0x0017, 0x0018, 0x001C, 0x00FC, 0x01C0, 0x01EC, 0x01F0]
+    for s in range(3):
+        addresses += [base(s) + offset for offset in (0x2D, 0x2E, 0x2F, 0x31, 0x34, 0x38, 0x3C)]
+    for address in addresses:
+        assert model.write(address, 0xFFFF_FFFF)
+        assert model.read(address) == 0, hex(address)
+    assert next_frame(model, 0) == (0x2A << 32) + INITIAL_FRAME + 1
+    assert model.read(0x0010) == 0
+
+
+# ----------------------------------------------------------------------
 # Runner without pytest
 # ----------------------------------------------------------------------
 
