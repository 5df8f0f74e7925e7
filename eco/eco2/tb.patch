--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -3832,6 +3832,83 @@
     end
   endtask
 
+  // A compress sends a lane a row in every cycle while its fill rows last, and
+  // the compress behind it can fetch its mask in the free cycles between.
+  // Each case is a permute writing X, a compress and a compress with mask X,
+  // issued back to back, then one read of all three destinations.
+  task automatic downbus_case(logic [63:0] first, int middle_vd, int middle_vs1, int middle_mask, int middle_eew,
+                              int last_vd, int last_vs1, int last_eew);
+    int t, accepted;
+    issue(first, accepted);
+    run(OP_COMPRESS, middle_vd, middle_vs1, middle_mask, middle_eew, 0, accepted);
+    run(OP_COMPRESS, last_vd, last_vs1, int'(first[9:4]), last_eew, 0, accepted);
+    read(int'(first[9:4]), middle_vd, last_vd, 7, 1'b0, 0, t, accepted);
+    wait_tag(t);
+    settle();
+  endtask
+
+  task automatic test_downbus();
+    int count, pick [7], sparse [4], op, eew;
+    logic [127:0] data;
+    logic [63:0] first;
+    sparse = '{2, 23, 60, 61};
+    count = 128;
+    void'($value$plusargs("downbus=%d", count));
+    for (int r = 0; r < registers; r++) begin
+      preload(r, 50 + seed);
+      if (r % 32 == 31) settle();
+    end
+
+    // sparse masks: 0x55, 0x01, one bit in a quarter of the bytes, about one bit in eight
+    for (int n = 0; n < rows; n++) begin
+      push_row(2, n, {16{8'h55}}, parity16({16{8'h55}}));
+      push_row(23, n, {16{8'h01}}, parity16({16{8'h01}}));
+      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = $urandom_range(0, 3) == 0 ? 8'(1 << $urandom_range(0, 7)) : 8'd0;
+      push_row(60, n, data, parity16(data));
+      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = 8'($urandom & $urandom & $urandom);
+      push_row(61, n, data, parity16(data));
+    end
+    settle();
+
+    // a mask row read in the cycle before a data row of its bank, behind a gather and behind
+    // a load, and in the cycle after one, behind a slide down, byte masks whose second rows
+    // must keep out of the banks too, behind a slide up and a load, then random cases
+    downbus_case(command(OP_GATHER, 38, 26, 29, 0, 0, 0, 2), 58, 21, 2, 0, 62, 19, 1);
+    make_load(51);
+    downbus_case(command(OP_LOAD, 42), 46, 32, 23, 0, 5, 10, 3);
+    downbus_case(command(OP_SLIDE_DOWN, 15, 0, 0, 0, 0, 0, 2), 3, 25, 2, 3, 16, 53, 0);
+    downbus_case(command(OP_SLIDE_UP, 11, 0, 0, 0, 0, 0, 0, 36), 24, 39, 23, 3, 49, 56, 0);
+    make_load(52);
+    downbus_case(command(OP_LOAD, 25), 16, 18, 2, 3, 31, 11, 0);
+    for (int c = 0; c < count; c++) begin
+      // X, the middle compress's destination and source take every bank offset in turn
+      for (int j = 0; j < 7; j++) begin
+        bit again;
+        do begin
+          pick[j] = 4 * $urandom_range(0, 14);
+          if (j == 0) pick[j] += c % 4;
+          else if (j == 3) pick[j] += c / 4 % 4;
+          else if (j == 4) pick[j] += c / 16 % 4;
+          else pick[j] += $urandom_range(0, 3);
+          again = pick[j] == 2 || pick[j] == 23;
+          for (int i = 0; i < j; i++) again |= pick[i] == pick[j];
+        end while (again);
+      end
+      op = $urandom_range(OP_SLIDE_UP, OP_LOAD);
+      eew = $urandom_range(0, 3);
+      case (op)
+        OP_SLIDE_UP, OP_SLIDE_DOWN: first = command(op, pick[0], pick[1], 0, 0, 0, 0, eew, $urandom_range(0, 1023) >> $urandom_range(0, 9));
+        OP_LOAD: begin
+          make_load($urandom);
+          first = command(OP_LOAD, pick[0]);
+        end
+        default: first = command(op, pick[0], pick[1], pick[2], 0, 0, 0, eew);
+      endcase
+      downbus_case(first, pick[3], pick[4], sparse[$urandom_range(0, 3)], $urandom_range(0, 3), pick[5], pick[6],
+                   $urandom_range(0, 3));
+    end
+  endtask
+
   // a random mix against the reference
   task automatic test_random();
     int t, accepted, op, vd, regs [16], count;
@@ -3880,6 +3957,7 @@
     foreach (regs[i]) if (i % 3 == 0) read(regs[i], regs[i + 1], regs[i + 2], 7, 1'b0, 0, t, accepted);
     read_back(43);
     check_counters();
+    test_downbus();
   endtask
 
   initial begin
@@ -3892,7 +3970,7 @@
       "errors", "records": watchdog = 200000;
       "reset_core": watchdog = 100000;
       "reset_ring": watchdog = 150000;
-      "random": watchdog = 30000;
+      "random": watchdog = 60000;
       default: watchdog = 40000;
     endcase
     fork
@@ -3930,6 +4008,7 @@
       "errors": test_errors();
       "records": test_records();
       "random": test_random();
+      "downbus": test_downbus();
       "test_mode": test_test_mode();
       default: fail({"no test named ", test_name});
     endcase
