--- a/model/vrf_model.py
+++ b/model/vrf_model.py
@@ -155,18 +155,40 @@
         self.bad = bad
 
 
+class ErrorRecord:
+    """LAST_CORRECTED or LAST_UNCORRECTABLE. A ring read returns the copy and clears both
+    flags, and the fields stay."""
+
+    def __init__(self):
+        self.fields = 0
+        self.valid = False
+        self.overflow = False
+
+    def take(self, fields, words=1):
+        """Words of one kind that fail together; the first one's fields are kept."""
+        self.overflow = self.overflow or self.valid or words > 1
+        self.valid = True
+        self.fields = fields
+
+    def read(self):
+        value = (self.valid << 31) | (self.overflow << 30) | self.fields
+        self.valid = False
+        self.overflow = False
+        return value
+
+
 class LaneCounters:
     def __init__(self):
         self.corrected = 0
         self.uncorrectable = 0
         self.wb_parity = 0
         self.down_mismatch = 0
-        self.last_corrected = 0
-        self.last_uncorrectable = 0
+        self.last_corrected = ErrorRecord()
+        self.last_uncorrectable = ErrorRecord()
 
 
-def last_record(reg, local, word, syndrome):
-    return (1 << 31) | (reg << 13) | (local << 9) | (word << 7) | syndrome
+def record_fields(reg, local, word, syndrome):
+    return (reg << 13) | (local << 9) | (word << 7) | syndrome
 
 
 class VrfModel:
@@ -203,18 +225,23 @@
         """Deliver a row as an operand or up-bus read does: (bytes, parity bits, statuses)."""
         lane = lane_of_row(row)
         values, parity, status = [], [], []
+        failed = {CORRECTED: [], UNCORRECTABLE: []}
         for word in range(4):
             data, state, syndrome = decode(self.data[reg][row][word], self.check[reg][row][word])
             status.append(state)
-            if count and state == CORRECTED:
-                self.lanes[lane].corrected += 1
-                self.lanes[lane].last_corrected = last_record(reg, local_row(row), word, syndrome)
-            if count and state == UNCORRECTABLE:
-                self.lanes[lane].uncorrectable += 1
-                self.lanes[lane].last_uncorrectable = last_record(reg, local_row(row), word, syndrome)
+            if state != CLEAN:
+                failed[state].append(record_fields(reg, local_row(row), word, syndrome))
             for byte in data.to_bytes(4, "little"):
                 values.append(byte)
                 parity.append(parity8(byte) ^ (state == UNCORRECTABLE))
+        # the words of a row fail in one cycle, and the lowest one is recorded
+        counters = self.lanes[lane]
+        if count and failed[CORRECTED]:
+            counters.corrected += len(failed[CORRECTED])
+            counters.last_corrected.take(failed[CORRECTED][0], len(failed[CORRECTED]))
+        if count and failed[UNCORRECTABLE]:
+            counters.uncorrectable += len(failed[UNCORRECTABLE])
+            counters.last_uncorrectable.take(failed[UNCORRECTABLE][0], len(failed[UNCORRECTABLE]))
         return values, parity, status
 
     def row_bytes(self, reg, row, count=True):
@@ -398,9 +425,9 @@
             setattr(counters, names[address], 0)
             return value
         if address == 5:
-            return counters.last_corrected
+            return counters.last_corrected.read()
         if address == 6:
-            return counters.last_uncorrectable
+            return counters.last_uncorrectable.read()
         if address == 7:
             return self.inject[lane][0]
         if address == 8:
--- a/model/test_vrf_model.py
+++ b/model/test_vrf_model.py
@@ -232,6 +232,64 @@
     assert model.ring_read(LANE_HOP[lane], 1) == 0
 
 
+def record(reg, local, word, flips, valid=True, overflow=False):
+    return (valid << 31) | (overflow << 30) | (reg << 13) | (local << 9) | (word << 7) | encode(flips)
+
+
+def record_model(lane, faults):
+    """v20 with the data bits of each (local row, word) of the lane flipped."""
+    model = VrfModel()
+    model.fill(20, list(range(256)) * 4)
+    for local, word, flips in faults:
+        model.data[20][4 * local + lane][word] ^= flips
+    return model
+
+
+def read_records(model, lane):
+    return [model.ring_read(LANE_HOP[lane], address) for address in (5, 6)]
+
+
+@pytest.mark.parametrize("lane", range(4))
+def test_record_read_clears(lane):
+    model = record_model(lane, [(2, 3, 1 << 5), (6, 1, 0x11)])
+    assert read_records(model, lane) == [0, 0]
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    assert read_records(model, lane) == [record(20, 2, 3, 1 << 5), record(20, 6, 1, 0x11)]
+    for _ in range(2):
+        assert read_records(model, lane) == [record(20, 2, 3, 1 << 5, valid=False), record(20, 6, 1, 0x11, valid=False)]
+    model.ring_write(LANE_HOP[lane], 5, 0xFFFFFFFF)
+    model.ring_write(LANE_HOP[lane], 6, 0xFFFFFFFF)
+    assert read_records(model, lane) == [record(20, 2, 3, 1 << 5, valid=False), record(20, 6, 1, 0x11, valid=False)]
+    assert model.ring_read(LANE_HOP[lane], 1) == 1
+
+
+@pytest.mark.parametrize("lane", range(4))
+def test_record_overflow(lane):
+    model = record_model(lane, [(0, 0, 1 << 9), (3, 2, 0x300)])
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    assert read_records(model, lane) == [record(20, 0, 0, 1 << 9, overflow=True), record(20, 3, 2, 0x300, overflow=True)]
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    assert read_records(model, lane) == [record(20, 0, 0, 1 << 9), record(20, 3, 2, 0x300)]
+    assert [lane_counters for lane_counters in (model.ring_read(LANE_HOP[lane], 1), model.ring_read(LANE_HOP[lane], 2))] == [3, 3]
+
+
+@pytest.mark.parametrize("lane", range(4))
+def test_record_two_words_of_one_row(lane):
+    # the words of a row fail in one cycle: the lowest is recorded and the other is lost
+    model = record_model(lane, [(5, 3, 1 << 2), (5, 1, 1 << 30), (9, 2, 0x6), (9, 0, 0x81)])
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    assert read_records(model, lane) == [record(20, 5, 1, 1 << 30, overflow=True), record(20, 9, 0, 0x81, overflow=True)]
+    assert read_records(model, lane) == [record(20, 5, 1, 1 << 30, valid=False), record(20, 9, 0, 0x81, valid=False)]
+
+
+def test_records_of_other_lanes_unchanged():
+    model = record_model(2, [(4, 2, 1 << 17)])
+    model.execute(Command(OP_READ, vs1=20, src_en=1))
+    assert [read_records(model, lane) for lane in (0, 1, 3)] == [[0, 0]] * 3
+    assert read_records(model, 2) == [record(20, 4, 2, 1 << 17), 0]
+
+
 def test_writeback_parity_error():
     model = VrfModel()
     data = list(range(16))
