--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -250,6 +250,7 @@
   int expect_count [5][5];
   logic [31:0] expect_last [4][2];
   bit last_known [4][2];
+  int expect_records [4][2];
   bit mask_count_unsure = 1'b0;
   bit poison_count_unsure = 1'b0;
 
@@ -281,6 +282,7 @@
       for (int j = 0; j < 2; j++) begin
         expect_last[k][j] = '0;
         last_known[k][j] = 1'b1;
+        expect_records[k][j] = 0;
       end
     end
   end
@@ -329,10 +331,12 @@
     for (int w = 0; w < words; w++) begin
       if (corrected[w]) begin
         expect_count[k + 1][1]++;
+        expect_records[k][0]++;
         last_known[k][0] = 1'b0;
       end
       if (uncorrectable[w]) begin
         expect_count[k + 1][2]++;
+        expect_records[k][1]++;
         last_known[k][1] = 1'b0;
       end
     end
@@ -592,6 +596,8 @@
             for (int w = 0; w < words; w++) begin
               expect_count[k + 1][1] += int'(corrected[w]);
               expect_count[k + 1][2] += int'(uncorrectable[w]);
+              expect_records[k][0] += int'(corrected[w]);
+              expect_records[k][1] += int'(uncorrectable[w]);
             end
             snap_corrected[t][k][i][p] = corrected;
             snap_uncorrectable[t][k][i][p] = uncorrectable;
@@ -1068,6 +1074,8 @@
       last_known[k][1] = 1'b1;
       expect_last[k][0] = '0;
       expect_last[k][1] = '0;
+      expect_records[k][0] = 0;
+      expect_records[k][1] = 0;
     end
     busy_until = 0;
     for (int k = 0; k < lanes; k++) begin
@@ -1145,6 +1153,7 @@
   packet_t ring_packet;
   int ring_position = 8;
   int ring_open_edges = 0;
+  int ring_open_wait = 12;
   int ring_next_id = 0;
   logic [31:0] ring_result [256];
   logic [7:0] ring_status [256];
@@ -1211,7 +1220,7 @@
 
     // next byte in
     entry = '0;
-    entry.care = ring_rst_n && ring_open_edges >= 12;
+    entry.care = ring_rst_n && ring_open_edges >= ring_open_wait;
     if (ring_position >= 8 && ring_queue.size() > 0 && entry.care) begin
       ring_packet = ring_queue.pop_front();
       ring_position = 0;
@@ -1438,9 +1447,11 @@
   endfunction
 
   // counters over the ring, after the refresh has caught up
+  // records: valid after one since the last read, overflow after two, fields where known
   task automatic check_counters();
     int ids [32];
     logic [31:0] expected [32];
+    logic [31:0] care [32];
     string names [32];
     int count;
     settle();
@@ -1448,31 +1459,40 @@
     count = 0;
     ring_send(HOP[0], 1, 1'b0, '0, ids[count]);
     expected[count] = saturate(expect_count[0][1]);
+    care[count] = '1;
     names[count++] = "ILLEGAL_COUNT";
     ring_send(HOP[0], 2, 1'b0, '0, ids[count]);
-    expected[count] = poison_count_unsure ? 32'hFFFF_FFFF : saturate(expect_count[0][2]);
+    expected[count] = saturate(expect_count[0][2]);
+    care[count] = poison_count_unsure ? '0 : '1;
     names[count++] = "POISONED_COUNT";
     for (int k = 0; k < lanes; k++) begin
       for (int a = 1; a <= 4; a++) begin
         ring_send(HOP[k + 1], a, 1'b0, '0, ids[count]);
-        expected[count] = (a == 2 || a == 1) && mask_count_unsure ? 32'hFFFF_FFFF : saturate(expect_count[k + 1][a]);
+        expected[count] = saturate(expect_count[k + 1][a]);
+        care[count] = (a == 2 || a == 1) && mask_count_unsure ? '0 : '1;
         names[count++] = $sformatf("lane %0d counter %0d", k, a);
       end
       for (int j = 0; j < 2; j++) begin
         ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[count]);
-        expected[count] = last_known[k][j] ? expect_last[k][j] : 32'hFFFF_FFFF;
-        names[count++] = $sformatf("lane %0d LAST_%s", k, j == 0 ? "CORRECTED" : "UNCORRECTABLE");
+        expected[count] = {expect_records[k][j] >= 1, expect_records[k][j] >= 2, 11'd0, expect_last[k][j][18:0]};
+        care[count] = last_known[k][j] ? '1 : 32'hFFF8_0000;
+        if (mask_count_unsure) care[count][31:30] = 2'b00;
+        names[count++] = record_name(k, j);
       end
     end
     for (int i = 0; i < count; i++) begin
       ring_wait(ids[i]);
       if (ring_status[ids[i]][1]) fail($sformatf("%s: not ready", names[i]));
-      else if (expected[i] !== 32'hFFFF_FFFF && ring_result[ids[i]] !== expected[i])
-        fail($sformatf("%s: read %h, expected %h", names[i], ring_result[ids[i]], expected[i]));
+      else if ((ring_result[ids[i]] & care[i]) !== (expected[i] & care[i]))
+        fail($sformatf("%s: read %h, expected %h (mask %h)", names[i], ring_result[ids[i]], expected[i], care[i]));
     end
     for (int i = 0; i < 5; i++) begin
       for (int a = 0; a < 5; a++) expect_count[i][a] = 0;
     end
+    for (int k = 0; k < lanes; k++) begin
+      expect_records[k][0] = 0;
+      expect_records[k][1] = 0;
+    end
     mask_count_unsure = 1'b0;
     poison_count_unsure = 1'b0;
   endtask
@@ -2854,6 +2874,7 @@
     end
 
     reset_in_mask_fetch();
+    records_core_reset();
   endtask
 
   // A core reset during a compress's mask fetch, then two compresses, one in each mask
@@ -3007,14 +3028,19 @@
       ring_cycles(20);
       check_counters();
     end
+    records_ring_reset();
   endtask
 
+  // The simulator gives a forked process its own copy of a task variable that the
+  // process only reads, so the flag that stops the counter reader is kept here.
+  bit reader_stop = 1'b0;
+
   task automatic test_errors();
     int t, accepted, bit_index, total, reads;
     logic [127:0] data;
     logic [15:0] parity;
     logic [31:0] value;
-    bit not_ready, stop;
+    bit not_ready;
     int ids [8];
 
     // node identities, empty addresses and unaddressed packets
@@ -3190,10 +3216,10 @@
     set_inject(3, 32'd0, 7'd0, 0, 0);
     inject_settled(3, 32'd0, 7'd0, 0, 0);
     total = 0;
-    stop = 1'b0;
+    reader_stop = 1'b0;
     fork
       begin
-        while (!stop) begin
+        while (!reader_stop) begin
           ring_access(4, 1, 1'b0, '0, value, not_ready);
           if (not_ready) fail("CORRECTED_COUNT not ready");
           total += value;
@@ -3203,7 +3229,7 @@
     for (int i = 0; i < 6; i++) read(29, 0, 0, 1, 1'b0, 0, t, accepted);
     settle();
     ring_cycles(24);
-    stop = 1'b1;
+    reader_stop = 1'b1;
     ring_cycles(20);
     ring_access(4, 1, 1'b0, '0, value, not_ready);
     total += value;
@@ -3213,6 +3239,7 @@
     check_counters();
 
     compress_fill_poison();
+    test_records();
   endtask
 
   // words of r that must read back uncorrectable, from byte first on
@@ -3260,6 +3287,453 @@
     check_counters();
   endtask
 
+  // Words planted for the record tests: register, local row, word shift and flipped
+  // data bits. Lane k takes word (k + shift) % 4, with the bits moved up by k. The
+  // records that reads return come from every bank, of either kind.
+  localparam int PLANTS = 12;
+  int plant_reg [PLANTS] = '{32, 32, 33, 33, 33, 33, 34, 34, 35, 35, 36, 36};
+  int plant_row [PLANTS] = '{1, 2, 0, 3, 1, 4, 0, 1, 0, 1, 3, 7};
+  int plant_shift [PLANTS] = '{0, 1, 2, 3, 0, 1, 0, 0, 1, 2, 1, 3};
+  logic [31:0] plant_flip [PLANTS] = '{32'h0000_0008, 32'h0000_0180, 32'h0010_0000, 32'h0000_0200,
+                                       32'h0000_5000, 32'h0000_0012, 32'h0000_0020, 32'h0003_0000,
+                                       32'h0000_0800, 32'h0300_0000, 32'h0000_4000, 32'h0000_0060};
+  logic [31:0] record_want [4][2];
+
+  function automatic logic [31:0] planted(int p, int k, bit valid, bit overflow);
+    return {valid, overflow, 11'd0, 6'(plant_reg[p]), 4'(plant_row[p]), 2'((k + plant_shift[p]) % 4),
+            encode(plant_flip[p] << k)};
+  endfunction
+
+  task automatic want_records(int corrected, int uncorrectable, bit valid, bit overflow);
+    for (int k = 0; k < lanes; k++) begin
+      record_want[k][0] = planted(corrected, k, valid, overflow);
+      record_want[k][1] = planted(uncorrectable, k, valid, overflow);
+    end
+  endtask
+
+  function automatic string record_name(int k, int j);
+    string name;
+    name = j == 0 ? "CORRECTED" : "UNCORRECTABLE";
+    return $sformatf("lane %0d LAST_%s", k, name);
+  endfunction
+
+  // a mode 1 injection into the row of every lane that plant p names
+  task automatic plant(int p);
+    int ids [8], n;
+    logic [127:0] data;
+    for (int k = 0; k < lanes; k++) begin
+      ring_send(HOP[k + 1], 7, 1'b1, plant_flip[p] << k, ids[2 * k]);
+      ring_send(HOP[k + 1], 8, 1'b1, {20'd0, 2'd1, 2'((k + plant_shift[p]) % 4), 8'd0}, ids[2 * k + 1]);
+    end
+    for (int i = 0; i < 8; i++) ring_wait(ids[i]);
+    ring_cycles(16);
+    cycles(4);
+    for (int k = 0; k < lanes; k++) begin
+      inject_data[k] = plant_flip[p] << k;
+      inject_check[k] = '0;
+      inject_word[k] = (k + plant_shift[p]) % 4;
+      inject_mode[k] = 1;
+      n = 4 * plant_row[p] + k;
+      for (int b = 0; b < row_bytes; b++) data[8*b +: 8] = fill_byte(41, plant_reg[p], 16 * n + b);
+      push_row(plant_reg[p], n, data, parity16(data));
+    end
+    settle();
+  endtask
+
+  task automatic inject_off();
+    int ids [4];
+    for (int k = 0; k < lanes; k++) ring_send(HOP[k + 1], 8, 1'b1, 32'd0, ids[k]);
+    for (int k = 0; k < lanes; k++) ring_wait(ids[k]);
+    ring_cycles(16);
+    cycles(4);
+    for (int k = 0; k < lanes; k++) inject_mode[k] = 0;
+  endtask
+
+  task automatic plant_words(int first, int last);
+    for (int p = first; p <= last; p++) begin
+      if (p == first || plant_reg[p] != plant_reg[p - 1]) preload(plant_reg[p], 40);
+    end
+    settle();
+    for (int p = first; p <= last; p++) plant(p);
+    inject_off();
+  endtask
+
+  // a corrected word in every row of r
+  task automatic flood(int r);
+    int ids [8];
+    for (int k = 0; k < lanes; k++) begin
+      ring_send(HOP[k + 1], 7, 1'b1, 32'h4 << k, ids[2 * k]);
+      ring_send(HOP[k + 1], 8, 1'b1, {20'd0, 2'd2, 2'(k), 8'd0}, ids[2 * k + 1]);
+    end
+    for (int i = 0; i < 8; i++) ring_wait(ids[i]);
+    ring_cycles(16);
+    cycles(4);
+    for (int k = 0; k < lanes; k++) begin
+      inject_data[k] = 32'h4 << k;
+      inject_check[k] = '0;
+      inject_word[k] = k;
+      inject_mode[k] = 2;
+    end
+    preload(r, 42);
+    settle();
+    inject_off();
+  endtask
+
+  // every record has reached its copy
+  task automatic records_settle();
+    settle();
+    ring_cycles(30);
+  endtask
+
+  task automatic check_records(string what);
+    int ids [4][2], id;
+    for (int k = 0; k < lanes; k++) begin
+      for (int j = 0; j < 2; j++) ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[k][j]);
+    end
+    for (int k = 0; k < lanes; k++) begin
+      for (int j = 0; j < 2; j++) begin
+        id = ids[k][j];
+        ring_wait(id);
+        if (ring_status[id][1]) fail($sformatf("%s: %s not ready", what, record_name(k, j)));
+        else if (ring_result[id] !== record_want[k][j])
+          fail($sformatf("%s: %s read %h, expected %h", what, record_name(k, j), ring_result[id], record_want[k][j]));
+        expect_records[k][j] = 0;
+      end
+    end
+  endtask
+
+  task automatic wait_first_operand(int t, int accepted);
+    int waited;
+    waited = 0;
+    while (!(tag_start[t][0] > accepted)) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("read %0d never started", t));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+  endtask
+
+  // error records of ECO 1 at every lane
+  task automatic test_records();
+    int t, accepted;
+    plant_words(0, PLANTS - 1);
+    check_counters();
+
+    // one record, a write that changes nothing, then reads of an empty register
+    read(32, 0, 0, 1, 1'b0, 0, t, accepted);
+    records_settle();
+    for (int k = 0; k < lanes; k++) begin
+      ring_write(k + 1, 5, 32'hFFFF_FFFF);
+      ring_write(k + 1, 6, 32'hFFFF_FFFF);
+    end
+    want_records(0, 1, 1'b1, 1'b0);
+    check_records("one record");
+    want_records(0, 1, 1'b0, 1'b0);
+    check_records("a read after the record");
+    check_records("a second read after the record");
+
+    // a record after a read, and two records across refreshes with no read between
+    read(36, 0, 0, 1, 1'b0, 0, t, accepted);
+    records_settle();
+    want_records(10, 11, 1'b1, 1'b0);
+    check_records("a record after a read");
+    read(32, 0, 0, 1, 1'b0, 0, t, accepted);
+    records_settle();
+    read(36, 0, 0, 1, 1'b0, 0, t, accepted);
+    records_settle();
+    want_records(10, 11, 1'b1, 1'b1);
+    check_records("two records across refreshes");
+
+    // two words in one cycle, from different banks, then two words a few cycles apart
+    read(34, 35, 0, 3, 1'b0, 0, t, accepted);
+    records_settle();
+    want_records(6, 9, 1'b1, 1'b1);
+    check_records("two records in one cycle");
+    read(33, 0, 0, 1, 1'b0, 0, t, accepted);
+    records_settle();
+    want_records(3, 5, 1'b1, 1'b1);
+    check_records("two records a few cycles apart");
+
+    records_capture_sweep();
+    check_counters();
+  endtask
+
+  // Reads swept over the refresh that brings a record. A read returns the copy from
+  // before the record or after it, and the lane's next read finds it either way.
+  task automatic records_capture_sweep();
+    int t, accepted, ids [2], offset, first, taken, register, kind, newer, early [4][2], late [4][2];
+    int held [2];
+    bit valid [2];
+    logic [31:0] value;
+    for (int k = 0; k < lanes; k++) begin
+      early[k] = '{0, 0};
+      late[k] = '{0, 0};
+    end
+    register = 0;
+    for (int k = 0; k < lanes; k++) begin
+      if (k == 0) held = '{3, 5};
+      else held = register == 0 ? '{0, 1} : '{10, 11};
+      for (int j = 0; j < 2; j++) begin
+        ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[j]);
+        ring_wait(ids[j]);
+        value = planted(held[j], k, k > 0, k > 0);
+        if (ring_result[ids[j]] !== value)
+          fail($sformatf("%s before the sweep: %h, expected %h", record_name(k, j), ring_result[ids[j]], value));
+        valid[j] = 1'b0;
+      end
+      for (int trial = 0; trial < 72; trial++) begin
+        offset = trial % 12 - 5;
+        first = trial / 12 % 2;
+        register = (trial + trial / 12) % 2;
+        if (offset < 0) begin
+          for (int i = 0; i < 2; i++) ring_send(HOP[k + 1], 5 + (i ^ first), 1'b0, '0, ids[i]);
+          ring_cycles(-offset);
+        end
+        read(register == 0 ? 32 : 36, 0, 0, 1, 1'b0, 0, t, accepted);
+        taken = rcyc;
+        if (offset >= 0) begin
+          ring_cycles(offset);
+          for (int i = 0; i < 2; i++) ring_send(HOP[k + 1], 5 + (i ^ first), 1'b0, '0, ids[i]);
+        end
+        for (int i = 0; i < 2; i++) begin
+          ring_wait(ids[i]);
+          value = ring_result[ids[i]];
+          kind = i ^ first;
+          newer = (register == 0 ? 0 : 10) + kind;
+          if (value === planted(held[kind], k, valid[kind], 1'b0)) begin
+            early[k][kind]++;
+            valid[kind] = 1'b1;
+          end else if (value === planted(newer, k, 1'b1, valid[kind])) begin
+            late[k][kind]++;
+            valid[kind] = 1'b0;
+          end else begin
+            fail($sformatf("%s, read %0d ring cycles after a record: %h, expected %h or %h", record_name(k, kind), offset,
+                           value, planted(held[kind], k, valid[kind], 1'b0), planted(newer, k, 1'b1, valid[kind])));
+          end
+          held[kind] = newer;
+        end
+        // the next trial starts at another phase of the refresh
+        ring_cycles(taken + 30 - rcyc + trial * 3 % 7);
+      end
+      for (int j = 0; j < 2; j++) begin
+        ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[j]);
+        ring_wait(ids[j]);
+        if (ring_result[ids[j]] !== planted(held[j], k, valid[j], 1'b0))
+          fail($sformatf("%s after the sweep: %h, expected %h", record_name(k, j), ring_result[ids[j]],
+                         planted(held[j], k, valid[j], 1'b0)));
+        expect_records[k][j] = 0;
+      end
+    end
+    for (int k = 0; k < lanes; k++) begin
+      for (int j = 0; j < 2; j++) begin
+        $display("%s: %0d of %0d reads came before the capture", record_name(k, j), early[k][j], early[k][j] + late[k][j]);
+        if (early[k][j] == 0 || late[k][j] == 0) fail($sformatf("%s: the sweep never crossed the capture", record_name(k, j)));
+      end
+    end
+  endtask
+
+  // core reset in the middle of a read with an error in every row
+  task automatic records_core_reset();
+    int t, accepted, ids [8], lane, kind;
+    plant_words(0, 1);
+    flood(37);
+    check_counters();
+    for (int round = 0; round < 8; round++) begin
+      read(37, 0, 0, 1, 1'b0, 0, t, accepted);
+      records_settle();
+      read(37, 37, 37, 7, 1'b0, 0, t, accepted);
+      wait_first_operand(t, accepted);
+      cycles(round % 4);
+      #(0.5 * period_ns);
+      core_rst_n = 1'b0;
+      cycles(3);
+      @(posedge core_clk);
+      #(0.3 * period_ns);
+      core_rst_n = 1'b1;
+
+      // the first read after the reset finds the node not ready, and no read finds a record
+      lane = round % 4;
+      kind = round / 4;
+      ring_send(HOP[lane + 1], 5 + kind, 1'b0, '0, ids[0]);
+      for (int i = 1; i < 8; i++) ring_send(HOP[(lane + i / 2) % 4 + 1], 5 + (kind ^ (i % 2)), 1'b0, '0, ids[i]);
+      for (int i = 0; i < 8; i++) begin
+        ring_wait(ids[i]);
+        if (i == 0 && !ring_status[ids[i]][1]) fail($sformatf("%s in the first ring cycle after a core reset: ready", record_name(lane, kind)));
+        if (ring_result[ids[i]] !== 32'd0) fail($sformatf("read %0d after a core reset: %h", i, ring_result[ids[i]]));
+      end
+      records_settle();
+      for (int k = 0; k < lanes; k++) record_want[k] = '{32'd0, 32'd0};
+      check_records("after a core reset");
+
+      // the first record after it sets valid alone
+      read(32, 0, 0, 1, 1'b0, 0, t, accepted);
+      records_settle();
+      want_records(0, 1, 1'b1, 1'b0);
+      check_records("the first record after a core reset");
+    end
+    check_counters();
+  endtask
+
+  // counts and records in the copies go with a ring reset
+  task automatic copies_lost();
+    for (int k = 0; k < lanes; k++) begin
+      for (int a = 1; a <= 4; a++) expect_count[k + 1][a] = 0;
+      expect_records[k] = '{0, 0};
+    end
+  endtask
+
+  int records_kept = 0;
+  int records_cleared = 0;
+
+  // A record is kept through a ring reset exactly when its count is, and the fields
+  // come back either way. Bit c of allowed is set for each count c the timing can leave.
+  task automatic records_follow_counts(int corrected, int uncorrectable, int allowed, string what);
+    int ids [16], count, plant_last;
+    logic [31:0] want;
+    for (int k = 0; k < lanes; k++) begin
+      for (int j = 0; j < 2; j++) begin
+        ring_send(HOP[k + 1], 1 + j, 1'b0, '0, ids[4 * k + j]);
+        ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[4 * k + 2 + j]);
+      end
+    end
+    for (int k = 0; k < lanes; k++) begin
+      for (int j = 0; j < 2; j++) begin
+        ring_wait(ids[4 * k + j]);
+        ring_wait(ids[4 * k + 2 + j]);
+        count = ring_result[ids[4 * k + j]];
+        if (count > 2 || !allowed[count])
+          fail($sformatf("lane %0d counter %0d %s: %0d, allowed counts %b", k, 1 + j, what, count, allowed[2:0]));
+        plant_last = j == 0 ? corrected : uncorrectable;
+        want = planted(plant_last, k, count >= 1, count >= 2);
+        if (ring_status[ids[4 * k + 2 + j]][1] || ring_result[ids[4 * k + 2 + j]] !== want)
+          fail($sformatf("%s %s: %h, expected %h with a count of %0d", record_name(k, j), what,
+                         ring_result[ids[4 * k + 2 + j]], want, count));
+        if (count != 0) records_kept++;
+        else records_cleared++;
+        expect_count[k + 1][1 + j] = 0;
+        expect_records[k][j] = 0;
+        expect_last[k][j] = want;
+        last_known[k][j] = 1'b1;
+      end
+    end
+  endtask
+
+  // A ring reset that ends half a ring cycle after an edge restarts the refresh
+  // handshake on a known edge, so the first refresh after it is served in a known
+  // core cycle, give or take one.
+  task automatic ring_reset_aligned();
+    @(posedge ring_clk);
+    #(0.5 * 4.0);
+    ring_rst_n = 1'b0;
+    ring_cycles(3);
+    @(posedge ring_clk);
+    #(0.5 * 4.0);
+    ring_rst_n = 1'b1;
+    ring_cycles(2);
+    @(posedge core_clk);
+  endtask
+
+  task automatic records_ring_reset();
+    int t, accepted, id, pattern, offset, lane, kind, ready_first;
+    plant_words(0, 5);
+    plant_words(6, 11);
+    check_counters();
+
+    // a record in every copy at the reset and one taken during it, then the first header
+    ready_first = 0;
+    for (int round = 0; round < 8; round++) begin
+      read(32, 0, 0, 1, 1'b0, 0, t, accepted);
+      records_settle();
+      copies_lost();
+      @(posedge ring_clk);
+      #(0.4 * 4.0);
+      ring_rst_n = 1'b0;
+      ring_cycles(2);
+      read(36, 0, 0, 1, 1'b0, 0, t, accepted);
+      wait_tag(t);
+      cycles(4);
+      lane = round % 4;
+      kind = round / 4;
+      ring_open_wait = 3;
+      @(posedge ring_clk);
+      #(0.5 * 4.0);
+      ring_rst_n = 1'b1;
+      ring_send(HOP[lane + 1], 5 + kind, 1'b0, '0, id);
+      ring_wait(id);
+      ring_open_wait = 12;
+      ring_cycles(30);
+      want_records(10, 11, 1'b1, 1'b0);
+
+      if (!ring_status[id][1] && ring_result[id] === record_want[lane][kind]) begin
+        ready_first++;
+        record_want[lane][kind][31] = 1'b0;
+      end else if (!ring_status[id][1] || ring_result[id] !== 32'd0) begin
+        fail($sformatf("%s in the first ring cycle after a ring reset: %h, not ready %b", record_name(lane, kind),
+                       ring_result[id], ring_status[id][1]));
+      end
+      check_records("a record taken during a ring reset");
+    end
+    $display("records: %0d of 8 first headers after a ring reset found the node ready", ready_first);
+
+    // ring reset swept over the refresh of one record, or of two in one cycle
+    records_kept = 0;
+    records_cleared = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      pattern = trial % 2;
+      offset = 4 * (trial / 2);
+      if (pattern == 0) read(32, 0, 0, 1, 1'b0, 0, t, accepted);
+      else read(34, 35, 0, 3, 1'b0, 0, t, accepted);
+      wait_first_operand(t, accepted);
+      cycles(offset);
+      #(0.3 * period_ns);
+      ring_rst_n = 1'b0;
+      ring_cycles(3);
+      @(posedge ring_clk);
+      #(0.5 * 4.0);
+      ring_rst_n = 1'b1;
+      records_settle();
+      if (pattern == 0) records_follow_counts(0, 1, 3'b011, $sformatf("after a ring reset %0d cycles into a read", offset));
+      else records_follow_counts(6, 9, 3'b101, $sformatf("after a ring reset %0d cycles into a read", offset));
+    end
+
+    // Two records swept a core cycle at a time over the first refresh after an aligned
+    // ring reset, then the same with a second ring reset that meets that refresh.
+    for (int trial = 0; trial < 36; trial++) begin
+      pattern = trial % 2;
+      offset = trial / 2 % 6 + 2 * pattern;
+      copies_lost();
+      ring_reset_aligned();
+      cycles(offset);
+      if (pattern == 0) read(33, 0, 0, 1, 1'b0, 0, t, accepted);
+      else read(34, 35, 0, 3, 1'b0, 0, t, accepted);
+      records_settle();
+      if (pattern == 0) want_records(3, 5, 1'b1, 1'b1);
+      else want_records(6, 9, 1'b1, 1'b1);
+      check_records($sformatf("two records %0d cycles after a ring reset", offset));
+    end
+    for (int trial = 0; trial < 16; trial++) begin
+      offset = trial % 8;
+      ring_reset_aligned();
+      cycles(offset);
+      read(33, 0, 0, 1, 1'b0, 0, t, accepted);
+      cycles(10);
+      #(0.3 * period_ns);
+      ring_rst_n = 1'b0;
+      ring_cycles(3);
+      @(posedge ring_clk);
+      #(0.5 * 4.0);
+      ring_rst_n = 1'b1;
+      records_settle();
+      records_follow_counts(3, 5, 3'b111, $sformatf("after a second ring reset, %0d cycles after the first", offset));
+    end
+    $display("records across a ring reset: %0d kept, %0d cleared", records_kept, records_cleared);
+    if (records_kept == 0 || records_cleared == 0) fail("no ring reset came between a record and its capture");
+    check_counters();
+  endtask
+
   // in test mode a bank's read data register takes the bank's write data, folded with its
   // controls, in the cycle after the read; an idle bank carries the head of the lane's
   // writeback queue, so every queue entry is filled first
@@ -3415,7 +3889,9 @@
     verbose = $test$plusargs("verbose");
     void'($urandom(seed));
     case (test_name)
-      "errors": watchdog = 150000;
+      "errors", "records": watchdog = 200000;
+      "reset_core": watchdog = 100000;
+      "reset_ring": watchdog = 150000;
       "random": watchdog = 30000;
       default: watchdog = 40000;
     endcase
@@ -3452,6 +3928,7 @@
       "reset_ring": test_reset_ring();
       "reset_short": test_reset_short();
       "errors": test_errors();
+      "records": test_records();
       "random": test_random();
       "test_mode": test_test_mode();
       default: fail({"no test named ", test_name});
