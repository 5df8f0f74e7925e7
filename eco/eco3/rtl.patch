--- a/rtl/vrf_sequencer.sv
+++ b/rtl/vrf_sequencer.sv
@@ -301,17 +301,21 @@
   assign b_valid = reads.b_valid;
   assign a_group = reads.a_group;
 
-  // A compress sends a lane a row in every cycle while its fill rows last, and
-  // two rows of one bank then fill the lane's down-bus buffer if the up bus
-  // reads that bank in two consecutive cycles. From beat 2 of a compress's
-  // slot, a mask row is therefore fetched only in a bank that the compress
-  // does not read in that lane in the cycle before or after. Around a free
-  // cycle at beat t every lane reads data rows (t - 1) / 2 and the next, whose
-  // banks are registered a cycle ahead. Its first rows are written at S + 9,
-  // so beat 1 needs no guard.
+  // A lane's down-bus buffer holds two rows, and a row is lost only where two
+  // rows of one bank stay at an edge that reads that bank and another row
+  // falls due at the next edge. That takes rows due at three consecutive
+  // edges of a lane, from the previous command's last row (due by S + 8) on,
+  // and the compress's own rows come at every edge only until its last fill
+  // row, so the third is due by S + 24. A mask row read beside a data row of
+  // its bank can therefore lose a row only at beats 8 to 23, and only there is
+  // it kept out of the banks that the compress reads in that lane in the
+  // cycle before and after. At every other beat it takes the first free cycle
+  // of its lane. Around a free cycle at beat t every lane reads data rows
+  // (t - 1) / 2 and the next, whose banks are registered a cycle ahead, so the
+  // window is set at cur_t 7 to 22.
   assign beside_first = cur.vs1[1:0] + cur_t[2:1];
   assign beside_second = beside_first + 2'd1;
-  assign beside_next = {4{cur_valid & (cur.op == OP_COMPRESS) & (cur_t != 5'd31)}}
+  assign beside_next = {4{cur_valid & (cur.op == OP_COMPRESS) & (cur_t >= 5'd7) & (cur_t <= 5'd22)}}
                      & ((4'b0001 << beside_first) | (4'b0001 << beside_second));
 
   always_ff @(posedge clk) begin
