--- a/model/slot_schedule.py
+++ b/model/slot_schedule.py
@@ -21,9 +21,10 @@
 COUNT_LATE = 1
 SLIDE_UP_EARLY = "odd"
 
-# from beat 2 of a compress's slot, a mask row is not read in a bank that the
+# at beats 8 to 23 of a compress's slot, a mask row is not read in a bank that the
 # compress reads in the same lane at the edge before or after
 MASK_BESIDE_COMPRESS = True
+MASK_BESIDE_BEATS = (8, 23)
 
 Read = namedtuple("Read", "edge lane reg local owner what")
 Row = namedtuple("Row", "lane bank edge owner group")
@@ -219,14 +220,15 @@
 
     def beside_compress(self, j, edge):
         """Banks that a compress holding the slot at `edge` reads in every lane at the
-        edges around it, data rows (t - 1) // 2 and the next at beat t, from beat 2."""
+        edges around it, data rows (t - 1) // 2 and the next at beat t, within the rule's beats."""
         if self.release != "1.2" or not MASK_BESIDE_COMPRESS:
             return set()
+        first, last = MASK_BESIDE_BEATS
         for holder in range(j - 1, -1, -1):
             beat = edge - self.starts[holder]
             if beat < 0:
                 continue
-            if self.commands[holder].op != OP_COMPRESS or not 2 <= beat < GROUPS:
+            if self.commands[holder].op != OP_COMPRESS or not first <= beat <= last:
                 return set()
             row = (beat - 1) // 2
             return {bank(self.commands[holder].vs1, row), bank(self.commands[holder].vs1, row + 1)}
--- a/model/test_vrf_model.py
+++ b/model/test_vrf_model.py
@@ -2,7 +2,7 @@
 
 import pytest
 
-from vrf_model import (Command, VrfModel, H, encode, decode, poison, bank, sram_address,
+from vrf_model import (Command, VrfModel, Byte, H, encode, decode, poison, bank, sram_address,
                        lane_of_row, local_row, parity8, CLEAN, CORRECTED, UNCORRECTABLE,
                        OP_READ, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD,
                        OP_STORE, LANE_HOP, REG_BYTES, slot_gap, slot_start, first_slot)
@@ -592,6 +592,99 @@
         assert [r["start"] for r in schedule(commands, "1.2", values)] == kept
 
 
+class ByteModel(VrfModel):
+    """The model's commands on plain byte values, without the code."""
+
+    def __init__(self, registers):
+        super().__init__()
+        self.bytes = {reg: list(values) for reg, values in registers.items()}
+
+    def reg_bytes(self, reg, rows=None, count=True):
+        return [Byte(value) for value in self.bytes[reg]]
+
+    def write_reg_bytes(self, reg, out):
+        self.bytes[reg] = [byte.value for byte in out]
+
+
+def mask_chains(count, seed):
+    # chains of 3 to 5 permute-class commands, mostly compresses, accepted back to back or
+    # after gaps of up to 40 cycles; masks sparse, alternate, empty, full, random, or the
+    # destination of a command two or more ahead, whose release the fetch waits for
+    rng = random.Random(seed)
+    for _ in range(count):
+        regs = rng.sample(range(64), 24)
+        masks = {regs[0]: [0x55] * REG_BYTES, regs[1]: [0] * REG_BYTES, regs[2]: [0xFF] * REG_BYTES,
+                 regs[3]: [1 << rng.randrange(8) if rng.randrange(4) == 0 else 0 for _ in range(REG_BYTES)],
+                 regs[4]: [rng.randrange(256) for _ in range(REG_BYTES)]}
+        model = ByteModel({reg: masks.get(reg) or [rng.randrange(256) for _ in range(REG_BYTES)] for reg in regs})
+        free = regs[5:]
+        commands, accepted, used, written = [], [], {}, []
+        for _ in range(rng.randint(3, 5)):
+            op = rng.choice([OP_COMPRESS] * 5 + [OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_LOAD, OP_STORE])
+            vd = free.pop()
+            earlier = [reg for reg in written[:-1] if reg not in used]
+            if op != OP_COMPRESS:
+                vs2 = rng.choice(free)
+            elif earlier and rng.randrange(3) == 0:
+                vs2 = rng.choice(earlier)
+            else:
+                vs2 = rng.choice(list(masks))
+            cmd = Command(op, vd=vd, vs1=rng.choice(free), vs2=vs2, eew=rng.randrange(4),
+                          amount=rng.randrange(1024) >> rng.randrange(10))
+            if op == OP_COMPRESS:
+                used[vs2] = model.bytes[vs2]
+            groups = None
+            if op == OP_LOAD:
+                groups = [[rng.randrange(256) for _ in range(32)] for _ in range(32)]
+                groups = [(group, [parity8(v) for v in group]) for group in groups]
+            model.execute(cmd, groups)
+            if op != OP_STORE:
+                written.append(vd)
+            commands.append(cmd)
+            accepted.append(accepted[-1] + rng.choice([1, 1, 1, rng.randint(2, 40)]) if accepted else 0)
+        yield commands, used, accepted
+
+
+def test_random_chains_keep_the_down_bus_buffer(monkeypatch):
+    chains = list(mask_chains(150, 11))
+    for commands, masks, accepted in chains:
+        result = schedule(commands, "1.2", masks, accepted)
+        assert all(not r["violations"] for r in result), [r["violations"] for r in result]
+
+    # without the rule at least one of them loses a row
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_COMPRESS", False)
+    assert any(r["violations"] for commands, masks, accepted in chains
+               for r in schedule(commands, "1.2", masks, accepted))
+
+
+def late_compress_starts():
+    # X: compress v40 from v16 (bank 0) accepted at 0, its slot at S = 7; Y: compress v41 from
+    # v17 with its mask in bank m, accepted at S + d; X's width turns with d and m
+    starts = {}
+    for d in range(28):
+        for eew in range(4):
+            for m in range(4):
+                commands = [Command(OP_COMPRESS, vd=40, vs1=16, vs2=2, eew=(d + m) % 4),
+                            Command(OP_COMPRESS, vd=41, vs1=17, vs2=48 + m, eew=eew)]
+                result = schedule(commands, "1.2", {2: [0x55] * REG_BYTES}, [0, 7 + d])
+                starts[(d, eew, m)] = result[1]["start"] - result[0]["start"]
+    return starts
+
+
+def test_late_compress_starts_as_without_the_rule(monkeypatch):
+    starts = late_compress_starts()
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_COMPRESS", False)
+    assert starts == late_compress_starts()
+    for (d, eew, m), start in starts.items():
+        assert start == (32 if d <= 24 or (d == 25 and eew > 0) else 33 if d == 25 else 34)
+
+    # the rule at beats 2 to 31 starts a compress accepted at S + 24 up to 3 cycles late
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_COMPRESS", True)
+    monkeypatch.setattr(slot_schedule, "MASK_BESIDE_BEATS", (2, 31))
+    late = late_compress_starts()
+    assert [max(late[(24, eew, m)] for m in range(4)) for eew in range(4)] == [35] * 4
+
+
 def check_lines(lines, expected):
     for number, (line, want) in enumerate(zip(lines, expected)):
         assert line == want, "line %d: %s, model %s" % (number + 1, line, want)
