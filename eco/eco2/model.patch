--- a/model/slot_schedule.py
+++ b/model/slot_schedule.py
@@ -21,6 +21,10 @@
 COUNT_LATE = 1
 SLIDE_UP_EARLY = "odd"
 
+# from beat 2 of a compress's slot, a mask row is not read in a bank that the
+# compress reads in the same lane at the edge before or after
+MASK_BESIDE_COMPRESS = True
+
 Read = namedtuple("Read", "edge lane reg local owner what")
 Row = namedtuple("Row", "lane bank edge owner group")
 
@@ -205,13 +209,29 @@
         edge = earliest
         while any(waiting.values()):
             for lane in range(LANES):
-                if waiting[lane] and (lane, edge) not in self.reads:
+                if waiting[lane] and (lane, edge) not in self.reads \
+                        and bank(cmd.vs2, local_row(waiting[lane][0])) not in self.beside_compress(j, edge):
                     row = waiting[lane].pop(0)
                     self.reads[(lane, edge)] = Read(edge, lane, cmd.vs2, local_row(row), j, "mask")
                     edges[row] = edge
             edge += 1
         return edges[0], max(edges.values())
 
+    def beside_compress(self, j, edge):
+        """Banks that a compress holding the slot at `edge` reads in every lane at the
+        edges around it, data rows (t - 1) // 2 and the next at beat t, from beat 2."""
+        if self.release != "1.2" or not MASK_BESIDE_COMPRESS:
+            return set()
+        for holder in range(j - 1, -1, -1):
+            beat = edge - self.starts[holder]
+            if beat < 0:
+                continue
+            if self.commands[holder].op != OP_COMPRESS or not 2 <= beat < GROUPS:
+                return set()
+            row = (beat - 1) // 2
+            return {bank(self.commands[holder].vs1, row), bank(self.commands[holder].vs1, row + 1)}
+        return set()
+
     def destination_rows(self, j, cmd, start):
         if cmd.op == OP_STORE:
             return []
--- a/model/test_vrf_model.py
+++ b/model/test_vrf_model.py
@@ -7,6 +7,7 @@
                        OP_READ, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD,
                        OP_STORE, LANE_HOP, REG_BYTES, slot_gap, slot_start, first_slot)
 import make_cases
+import slot_schedule
 from slot_schedule import (Read, Row, Schedule, compress_row_writes, compress_writes, row_latencies,
                            schedule)
 
@@ -544,6 +545,53 @@
     assert result[2]["gap"] == 35
 
 
+def downbus_triples(count, seed):
+    # a permute writing X, a compress with a sparse mask, a compress with mask X
+    rng = random.Random(seed)
+    for _ in range(count):
+        regs = rng.sample(range(64), 8)
+        op = rng.choice([OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_LOAD])
+        first = Command(op, vd=regs[0], vs1=regs[1], vs2=regs[2], eew=rng.randrange(4),
+                        amount=rng.randrange(1024) >> rng.randrange(10))
+        middle = Command(OP_COMPRESS, vd=regs[3], vs1=regs[4], vs2=regs[5], eew=rng.randrange(4))
+        last = Command(OP_COMPRESS, vd=regs[6], vs1=regs[7], vs2=regs[0], eew=rng.randrange(4))
+        values = {reg: [rng.randrange(256) for _ in range(REG_BYTES)] for reg in regs}
+        values[regs[5]] = [1 << rng.randrange(8) if rng.randrange(4) == 0 else 0 for _ in range(REG_BYTES)]
+        yield [first, middle, last], values
+
+
+def test_mask_fetch_keeps_out_of_compress_banks(monkeypatch):
+    # behind a gather lane 1 took two rows of bank 2 while the up bus read that bank
+    # in two consecutive cycles, a mask row and a data row; behind a load, lane 0
+    cases = [([Command(OP_GATHER, vd=38, vs1=26, vs2=29, eew=2), Command(OP_COMPRESS, vd=58, vs1=21, vs2=2),
+               Command(OP_COMPRESS, vd=62, vs1=19, vs2=38, eew=1)], {2: [0x55] * REG_BYTES}),
+             ([Command(OP_LOAD, vd=42), Command(OP_COMPRESS, vd=46, vs1=32, vs2=23),
+               Command(OP_COMPRESS, vd=5, vs1=10, vs2=42, eew=3)], {23: [0x01] * REG_BYTES})]
+    starts = []
+    for commands, values in cases:
+        result = schedule(commands, "1.2", values)
+        assert all(not r["violations"] for r in result)
+        assert max(r["wait"] for r in result[1:]) == 1 and max(r["pending"] for r in result) <= 1
+        starts.append([r["start"] for r in result])
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_COMPRESS", False)
+    for (commands, values), kept in zip(cases, starts):
+        result = schedule(commands, "1.2", values)
+        assert result[1]["violations"]
+        assert [r["start"] for r in result] == kept
+
+
+def test_random_triples_keep_the_down_bus_buffer(monkeypatch):
+    # the mask rows of the third move, its slot start and every other does not
+    guarded = []
+    for commands, values in downbus_triples(200, 7):
+        result = schedule(commands, "1.2", values)
+        assert all(not r["violations"] for r in result), [r["violations"] for r in result]
+        guarded.append([r["start"] for r in result])
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_COMPRESS", False)
+    for (commands, values), kept in zip(downbus_triples(200, 7), guarded):
+        assert [r["start"] for r in schedule(commands, "1.2", values)] == kept
+
+
 def check_lines(lines, expected):
     for number, (line, want) in enumerate(zip(lines, expected)):
         assert line == want, "line %d: %s, model %s" % (number + 1, line, want)
