--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -3909,6 +3909,146 @@
     end
   endtask
 
+  // Mask reads of a compress accepted while a compress reading vs1 holds the slot from `slot`.
+  // Each mask row takes the first cycle of its lane that the running compress leaves free, and
+  // at beats 8 to 23 only a cycle whose neighbours do not read the row's bank in that lane. A
+  // compress waiting behind the running one fetches only from beat 1.
+  task automatic mask_schedule(int slot, int vs1, int accepted, int vs2, int eew, output int edges [8],
+                               output int start);
+    int mask_rows, at, beat, row_bank;
+    int next [4];
+    bit taken;
+    mask_rows = eew == 3 ? 1 : 8 >> eew;
+    foreach (next[k]) next[k] = accepted + 4 > slot + 1 ? accepted + 4 : slot + 1;
+    start = slot + 32 > accepted + 7 ? slot + 32 : accepted + 7;
+    for (int n = 0; n < 8; n++) edges[n] = -1;
+    for (int n = 0; n < mask_rows; n++) begin
+      row_bank = (vs2 + n / 4) % 4;
+      at = next[n % 4];
+      do begin
+        beat = at - slot;
+        taken = beat >= 0 && beat < 32 && beat % 2 == n % 4 / 2;
+        if (beat >= 8 && beat <= 23)
+          taken |= row_bank == (vs1 + (beat - 1) / 2) % 4 || row_bank == (vs1 + (beat + 1) / 2) % 4;
+        if (taken) at++;
+      end while (taken);
+      edges[n] = at;
+      next[n % 4] = at + 1;
+      if (n == 0 && at + 3 > start) start = at + 3;
+      if (at + 1 > start) start = at + 1;
+    end
+  endtask
+
+  // Compress X (v40 from v16, bank 0), then compress Y (v41 from v17, mask v48 + m) accepted
+  // `after` cycles later, and a read of v41 whose first operand gives Y's slot start. With
+  // `writer` a read that writes Y's mask goes between them. Gives the writer's first operand
+  // and Y's last mask read, from X's slot start.
+  task automatic bank_rule_case(int after, int x_eew, int x_mask, int eew, int m, bit writer, output int first,
+                                output int last);
+    int accepted, slot, y_accepted, start, measured, issued, lane, bank, r, n, wrong;
+    int t [2];
+    int edges [8];
+    int read_at [8];
+    string name;
+    monitor_start();
+    run(OP_COMPRESS, 40, 16, x_mask, x_eew, 0, accepted);
+    slot = accepted + 7;
+    if (after > 1) cycles(after - 1);
+    run(OP_COMPRESS, 41, 17, 48 + m, eew, 0, y_accepted);
+    name = $sformatf("%0s compress d %0d, %0d-bit, mask bank %0d", after < 7 ? "queued" : "late", y_accepted - slot, 8 << eew, m);
+    if (y_accepted != accepted + after) fail($sformatf("%s: accepted %0d cycles after X, not %0d", name, y_accepted - accepted, after));
+    if (writer) read(20 + (m + 1) % 4, 20 + (m + 2) % 4, 20 + (m + 3) % 4, 7, 1'b1, 48 + m, t[0], issued);
+    read(41, 40, 22, 7, 1'b0, 0, t[1], issued);
+    if (writer) wait_tag(t[0]);
+    wait_tag(t[1]);
+    settle();
+    sram_monitor::recording = 1'b0;
+    first = writer ? tag_start[t[0]][0] - slot : 0;
+
+    // the slot start, and the edge of each mask row from the data macros' accesses
+    mask_schedule(slot, 16, y_accepted, 48 + m, eew, edges, start);
+    measured = tag_start[t[1]][0] - 45;
+    foreach (read_at[i]) read_at[i] = -1;
+    foreach (sram_monitor::accesses[j]) begin
+      if (sram_monitor::accesses[j].write !== 1'b0 || !macro_place(sram_monitor::accesses[j].path, lane, bank)) continue;
+      macro_row(lane, bank, sram_monitor::accesses[j].address, r, n);
+      if (r != 48 + m || n >= 8) continue;
+      if (read_at[n] >= 0) fail($sformatf("%s: mask row %0d read twice", name, n));
+      read_at[n] = monitor_cycle_of(sram_monitor::accesses[j].stamp);
+    end
+    wrong = -1;
+    last = read_at[0];
+    for (int i = 7; i >= 0; i--) begin
+      if (read_at[i] != edges[i]) wrong = i;
+      if (read_at[i] > last) last = read_at[i];
+    end
+    last -= slot;
+    if (measured != start)
+      fail($sformatf("%s: started at S + %0d, expected S + %0d", name, measured - slot, start - slot));
+    else if (wrong >= 0)
+      fail($sformatf("%s: started at S + %0d, mask row %0d read at S + %0d, expected S + %0d", name, start - slot, wrong,
+                     read_at[wrong] - slot, edges[wrong] - slot));
+    if ($test$plusargs("bank_rule_figures"))
+      $display("%s: X %0d-bit, started at S + %0d, mask reads S + %0d to S + %0d%s", name, 8 << x_eew, measured - slot,
+               read_at[0] - slot, last, writer ? $sformatf(", mask writer at S + %0d", first) : "");
+  endtask
+
+  // A compress accepted late in a running compress's slot, and the writer of the mask of a
+  // compress queued right behind one, at every width and bank of the mask against X's vs1.
+  task automatic test_bank_rule();
+    int d, first [4], last [4], earliest;
+    logic [127:0] data;
+    foreach (first[m]) preload(16 + m, 70 + seed);
+    foreach (first[m]) preload(20 + m, 70 + seed);
+    preload(40, 70 + seed);
+    preload(41, 70 + seed);
+    settle();
+
+    // Y's masks: sparse, alternate, random, full; X's: none, full, alternate, random
+    for (int n = 0; n < rows; n++) begin
+      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = $urandom_range(0, 3) == 0 ? 8'(1 << $urandom_range(0, 7)) : 8'd0;
+      push_row(48, n, data, parity16(data));
+      push_row(49, n, {16{8'h55}}, parity16({16{8'h55}}));
+      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = 8'($urandom);
+      push_row(50, n, data, parity16(data));
+      push_row(51, n, {16{8'hFF}}, parity16({16{8'hFF}}));
+      push_row(52, n, '0, '0);
+      push_row(53, n, {16{8'hFF}}, parity16({16{8'hFF}}));
+      push_row(54, n, {16{8'h55}}, parity16({16{8'h55}}));
+      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = 8'($urandom & $urandom);
+      push_row(55, n, data, parity16(data));
+      if (n % 16 == 15) settle();
+    end
+    settle();
+    clock_period = period_ns;
+
+    // Y accepted at S + d, from d 21 to 27, then from 6 cycles after X to S + 20
+    for (int i = 0; i < 34; i++) begin
+      d = (i + 27) % 34 - 6;
+      for (int eew = 0; eew < 4; eew++) begin
+        for (int m = 0; m < 4; m++) bank_rule_case(7 + d, (d + m + 8) % 4, 52 + (d + eew + 8) % 4, eew, m, 1'b0, first[m], last[m]);
+      end
+    end
+
+    // Y right behind X: the writer of its mask leaves the queue in the cycle after Y's last
+    // mask read and gives its first operand 4 cycles later. At 32 and 64 bits its first operand
+    // reads meet X's first data reads in their banks, so only the mask reads are checked there.
+    for (int eew = 0; eew < 4; eew++) begin
+      for (int m = 0; m < 4; m++) bank_rule_case(1, (eew + m) % 4, 52 + m, eew, m, 1'b1, first[m], last[m]);
+      earliest = 0;
+      foreach (first[m]) if (first[m] < first[earliest]) earliest = m;
+      for (int m = 0; m < 4 && eew < 2; m++) begin
+        if (first[m] != first[earliest])
+          fail($sformatf("mask writer of a %0d-bit compress, mask bank %0d: began at S + %0d, at S + %0d for bank %0d",
+                         8 << eew, m, first[m], first[earliest], earliest));
+        else if (first[m] != last[m] + 5)
+          fail($sformatf("mask writer of a %0d-bit compress, mask bank %0d: began at S + %0d, last mask read at S + %0d",
+                         8 << eew, m, first[m], last[m]));
+      end
+    end
+    check_counters();
+  endtask
+
   // a random mix against the reference
   task automatic test_random();
     int t, accepted, op, vd, regs [16], count;
@@ -3958,6 +4098,7 @@
     read_back(43);
     check_counters();
     test_downbus();
+    test_bank_rule();
   endtask
 
   initial begin
@@ -3970,7 +4111,7 @@
       "errors", "records": watchdog = 200000;
       "reset_core": watchdog = 100000;
       "reset_ring": watchdog = 150000;
-      "random": watchdog = 60000;
+      "random", "bank_rule": watchdog = 250000;
       default: watchdog = 40000;
     endcase
     fork
@@ -4009,6 +4150,7 @@
       "records": test_records();
       "random": test_random();
       "downbus": test_downbus();
+      "bank_rule": test_bank_rule();
       "test_mode": test_test_mode();
       default: fail({"no test named ", test_name});
     endcase
