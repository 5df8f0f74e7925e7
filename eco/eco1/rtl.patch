--- a/rtl/vrf_lane.sv
+++ b/rtl/vrf_lane.sv
@@ -323,6 +323,8 @@
   end
 
   // last error, the lowest bank and word when several come in one cycle
+  // Bit 19 marks a record taken at the last edge, and the fields stay until the
+  // next one. The ring node gathers the marks between refreshes.
   always_comb begin
     corrected_event = '0;
     uncorrectable_event = '0;
@@ -343,11 +345,13 @@
       last_corrected_q <= '0;
       last_uncorrectable_q <= '0;
     end else begin
+      last_corrected_q[19] <= corrected_event[19];
+      last_uncorrectable_q[19] <= uncorrectable_event[19];
       if (corrected_event[19]) begin
-        last_corrected_q <= corrected_event;
+        last_corrected_q[18:0] <= corrected_event[18:0];
       end
       if (uncorrectable_event[19]) begin
-        last_uncorrectable_q <= uncorrectable_event;
+        last_uncorrectable_q[18:0] <= uncorrectable_event[18:0];
       end
     end
   end
@@ -369,7 +373,8 @@
     .ring_out       (ring_out),
     .ring_out_frame (ring_out_frame),
     .count_add      ({2'b0, mismatches, 2'b0, parity_errors, uncorrectable_count_q, corrected_count_q}),
-    .status         ({last_uncorrectable_q[19], 12'b0, last_uncorrectable_q[18:0], last_corrected_q[19], 12'b0, last_corrected_q[18:0]}),
+    .status         ({last_uncorrectable_q[19], |uncorrectable_count_q[4:1], 11'b0, last_uncorrectable_q[18:0],
+                      last_corrected_q[19], |corrected_count_q[4:1], 11'b0, last_corrected_q[18:0]}),
     .control        (control),
     .control_write  (control_write)
   );
--- a/rtl/vrf_ring_node.sv
+++ b/rtl/vrf_ring_node.sv
@@ -299,24 +299,57 @@
     assign register_value[1 + n] = {16'd0, copy_q};
   end
 
-  // status registers
+  // error records
+  // Status bit 31 marks a record taken at this edge and bit 30 more than one.
+  // Each capture brings the fields, and a read clears valid (31) and overflow (30).
   for (genvar n = 0; n < STATUS; n++) begin : g_status
+    logic        taken;
+    logic        several;
+    logic        taken_q;
+    logic        lost_q;
+    logic        pending;
+    logic        pending_lost;
     logic [31:0] hold_q;
     logic [31:0] copy_q;
+    logic        read_clear;
+
+    assign taken = status[32*n + 31];
+    assign several = status[32*n + 30];
+
+    // a refresh cut by a ring reset gives its record back
+    assign pending = taken_q || (fold_back && hold_q[31]);
+    assign pending_lost = lost_q || (fold_back && hold_q[30]) || (taken_q && fold_back && hold_q[31]);
 
     always_ff @(posedge core_clk) begin
       if (!core_srst_n) begin
         hold_q <= 32'd0;
+        taken_q <= 1'b0;
+        lost_q <= 1'b0;
       end else if (service) begin
-        hold_q <= status[32*n +: 32];
+        hold_q <= {taken_q || taken, lost_q || several || (taken_q && taken), status[32*n +: 30]};
+        taken_q <= 1'b0;
+        lost_q <= 1'b0;
+      end else begin
+        taken_q <= pending || taken;
+        lost_q <= pending_lost || several || (pending && taken);
       end
     end
 
+    // a record that arrives with a read is kept for the next read
+    assign read_clear = read_strobe && read_address == 4'(STATUS_BASE + n);
+
     always_ff @(posedge ring_clk) begin
       if (ring_clear) begin
         copy_q <= 32'd0;
-      end else if (refresh_capture) begin
-        copy_q <= hold_q;
+      end else begin
+        if (refresh_capture) begin
+          copy_q[29:0] <= hold_q[29:0];
+        end
+        if (refresh_capture && hold_q[31]) begin
+          copy_q[31:30] <= {1'b1, hold_q[30] || (copy_q[31] && !read_clear)};
+        end else if (read_clear) begin
+          copy_q[31:30] <= 2'b00;
+        end
       end
     end
 
