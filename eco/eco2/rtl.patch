--- a/rtl/vrf_sequencer.sv
+++ b/rtl/vrf_sequencer.sv
@@ -134,6 +134,12 @@
   logic [3:0]      hit_again;
   logic [3:0]      hit_trail;
   logic [3:0]      fetch;
+  logic [3:0]      beside_q;
+  logic [1:0]      beside_first;
+  logic [1:0]      beside_second;
+  logic [3:0]      beside_next;
+  logic [3:0][3:0] mask_bank;
+  logic [3:0]      mask_beside;
   logic            fixed_end;
   logic            store_end;
   logic            load_end;
@@ -295,17 +301,45 @@
   assign b_valid = reads.b_valid;
   assign a_group = reads.a_group;
 
+  // A compress sends a lane a row in every cycle while its fill rows last, and
+  // two rows of one bank then fill the lane's down-bus buffer if the up bus
+  // reads that bank in two consecutive cycles. From beat 2 of a compress's
+  // slot, a mask row is therefore fetched only in a bank that the compress
+  // does not read in that lane in the cycle before or after. Around a free
+  // cycle at beat t every lane reads data rows (t - 1) / 2 and the next, whose
+  // banks are registered a cycle ahead. Its first rows are written at S + 9,
+  // so beat 1 needs no guard.
+  assign beside_first = cur.vs1[1:0] + cur_t[2:1];
+  assign beside_second = beside_first + 2'd1;
+  assign beside_next = {4{cur_valid & (cur.op == OP_COMPRESS) & (cur_t != 5'd31)}}
+                     & ((4'b0001 << beside_first) | (4'b0001 << beside_second));
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      beside_q <= '0;
+    end else begin
+      beside_q <= beside_next;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      mask_bank[k] = 4'b0001 << (nxt.vs2[1:0] + 2'(nxt_rows[k][0]));
+      mask_beside[k] = |(mask_bank[k] & beside_q);
+    end
+  end
+
   // Per-lane up-bus requests, mask rows in the lanes left free. A mask row is
-  // fetched as soon as its lane is free, into the buffer that the previous
-  // compress did not use, so it never overwrites a row that a running
-  // compress still reads.
+  // fetched in the first free cycle of its lane that its bank allows, into the
+  // buffer that the previous compress did not use, so it never overwrites a
+  // row that a running compress still reads.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       hit_a[k] = a_valid & (a_group[0] == k[1]);
       hit_b[k] = b_valid & (src_t[0] == k[1]);
       hit_again[k] = down_again & ~k[1];
       hit_trail[k] = trail_valid & k[1];
-      fetch[k] = nxt_fetching & ~start_nxt & (nxt_rows[k] != rows_needed[k])
+      fetch[k] = nxt_fetching & ~start_nxt & (nxt_rows[k] != rows_needed[k]) & ~mask_beside[k]
                & ~(hit_a[k] | hit_b[k] | hit_again[k] | hit_trail[k]);
       upreq_valid[k] = hit_a[k] | hit_b[k] | hit_again[k] | hit_trail[k] | fetch[k];
       if (hit_a[k]) begin
