module vrf_issue
  import vrf_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       srst_n,
  input  logic                       port_open,

  input  logic                       issue_valid,
  output logic                       issue_ready,
  input  logic [47:0]                issue_cmd,

  output logic                       perm_go,
  output logic [3:0]                 head_op,
  output logic [5:0]                 head_vd,
  output logic [5:0]                 head_vs1,
  output logic [5:0]                 head_vs2,
  output logic [1:0]                 head_eew,
  output logic [9:0]                 head_amount,
  input  logic                       perm_room,
  input  logic [SEQ_READS-1:0]       seq_read_valid,
  input  logic [SEQ_READS-1:0][5:0]  seq_read_reg,

  output logic                       opreq_valid,
  output logic [2:0]                 opreq_src_en,
  output logic [5:0]                 opreq_src0,
  output logic [5:0]                 opreq_src1,
  output logic [5:0]                 opreq_src2,
  output logic [3:0]                 opreq_tag,
  input  logic [3:0]                 opreq_credit,
  input  logic [3:0]                 opreq_done,
  input  logic [3:0]                 wr_done,
  input  logic                       compress_end,
  input  logic [3:0]                 wb_done,
  input  logic [3:0][5:0]            wb_done_reg,

  output logic                       illegal_seen
);

  logic [2:0][47:0]  entry;
  logic [1:0]        count;
  logic [1:0]        count_kept;
  logic [1:0]        count_next;
  logic              ready_q;
  logic              take;
  logic              dispatch;

  logic [47:0]       head;
  logic              head_valid;
  logic [5:0]        head_vs3;
  logic [2:0]        head_src_en;
  logic              head_wb;
  logic              is_read;
  logic              is_slide;
  logic              is_shuffle;
  logic              is_load;
  logic              is_store;
  logic              is_perm;
  logic              illegal;
  logic              use1;
  logic              use2;
  logic              use3;
  logic              writes;
  logic              source_wait;
  logic              dest_read;
  logic              dest_wait;
  logic              read_wait;
  logic              perm_wait;

  logic [63:0]       pending_write;
  logic [3:0][1:0]   credit;
  logic              credit_ok;

  logic [3:0]        open_valid;
  logic [3:0][2:0]   open_en;
  logic [3:0][17:0]  open_src;
  logic [3:0][3:0]   open_done;
  logic [1:0]        open_in;
  logic [1:0]        open_out;
  logic [3:0][1:0]   open_lane;
  logic              open_room;

  logic [3:0]        wb_valid;
  logic [3:0][5:0]   wb_vd;
  logic [3:0][3:0][4:0] wb_count;
  logic [3:0][3:0]   wb_hit;
  logic [3:0][3:0]   wb_lane_done;
  logic [3:0]        wb_complete;
  logic              wb_room;
  logic [1:0]        wb_free;
  logic              wb_open;

  logic [7:0]        dest_valid;
  logic [7:0][5:0]   dest_vd;
  logic [7:0][3:0]   dest_done;
  logic [2:0]        dest_in;
  logic [2:0]        dest_out;
  logic [3:0][2:0]   dest_lane;
  logic [3:0][3:0]   lane_rows;
  logic [3:0]        lane_finish;
  logic              dest_complete;
  logic [7:0]        dest_compress;
  logic [1:0]        ends_q;
  logic [1:0]        ends;
  logic              dest_room;
  logic              dest_push;

  // command queue, the head always in entry 0
  assign issue_ready = ready_q & port_open;
  assign take = issue_valid & issue_ready;
  assign count_kept = count - 2'(dispatch);
  assign count_next = count_kept + 2'(take);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (take && count_kept == 2'd0) begin
      entry[0] <= issue_cmd;
    end else if (dispatch) begin
      entry[0] <= entry[1];
    end
    if (take && count_kept == 2'd1) begin
      entry[1] <= issue_cmd;
    end else if (dispatch) begin
      entry[1] <= entry[2];
    end
    if (take && count_kept == 2'd2) begin
      entry[2] <= issue_cmd;
    end
  end

  // decode
  assign head = entry[0];
  assign head_valid = count != 2'd0;
  assign head_op = head[3:0];
  assign head_vd = head[9:4];
  assign head_vs1 = head[15:10];
  assign head_vs2 = head[21:16];
  assign head_vs3 = head[27:22];
  assign head_src_en = head[30:28];
  assign head_wb = head[31];
  assign head_eew = head[33:32];
  assign head_amount = head[43:34];

  assign is_read = head_op == OP_READ;
  assign is_slide = (head_op == OP_SLIDE_UP) | (head_op == OP_SLIDE_DOWN);
  assign is_shuffle = (head_op == OP_GATHER) | (head_op == OP_COMPRESS);
  assign is_load = head_op == OP_LOAD;
  assign is_store = head_op == OP_STORE;
  assign is_perm = is_slide | is_shuffle | is_load | is_store;
  assign illegal = (head_op > OP_STORE)
                 | (is_slide & (head_vd == head_vs1))
                 | (is_shuffle & ((head_vd == head_vs1) | (head_vd == head_vs2)));

  assign use1 = (is_read & head_src_en[0]) | is_slide | is_shuffle | is_store;
  assign use2 = (is_read & head_src_en[1]) | is_shuffle;
  assign use3 = is_read & head_src_en[2];
  assign writes = (is_read & head_wb) | is_slide | is_shuffle | is_load;

  // hazards
  always_comb begin
    dest_read = 1'b0;
    for (int i = 0; i < SEQ_READS; i++) begin
      dest_read |= seq_read_valid[i] & (seq_read_reg[i] == head_vd);
    end
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 3; p++) begin
        dest_read |= open_valid[e] & ~(&open_done[e]) & open_en[e][p] & (open_src[e][6*p +: 6] == head_vd);
      end
    end
  end

  assign source_wait = (use1 & pending_write[head_vs1])
                     | (use2 & pending_write[head_vs2])
                     | (use3 & pending_write[head_vs3]);
  assign dest_wait = writes & (pending_write[head_vd] | dest_read);

  always_comb begin
    credit_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      credit_ok &= credit[k] != 2'd0;
    end
  end

  assign open_room = ~open_valid[open_in];
  assign dest_room = ~dest_valid[dest_in];
  assign read_wait = is_read & (~credit_ok | ~open_room | (head_wb & ~wb_room));
  assign perm_wait = is_perm & (~perm_room | (writes & ~dest_room));

  assign dispatch = head_valid & (illegal | ~(source_wait | dest_wait | read_wait | perm_wait));
  assign perm_go = dispatch & ~illegal & is_perm;
  assign illegal_seen = dispatch & illegal;

  // operand read request, straight to the lanes' request registers
  assign opreq_valid = dispatch & ~illegal & is_read;
  assign opreq_src_en = head_src_en;
  assign opreq_src0 = head_vs1;
  assign opreq_src1 = head_vs2;
  assign opreq_src2 = head_vs3;
  assign opreq_tag = head[47:44];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      credit <= {4{2'd2}};
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k] - 2'(opreq_valid) + 2'(opreq_credit[k]);
      end
    end
  end

  // open reads, finished by every lane in order
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      open_valid <= '0;
      open_in <= '0;
      open_out <= '0;
      open_lane <= '0;
    end else begin
      if (open_valid[open_out] && (&open_done[open_out])) begin
        open_valid[open_out] <= 1'b0;
        open_out <= open_out + 2'd1;
      end
      if (opreq_valid) begin
        open_valid[open_in] <= 1'b1;
        open_in <= open_in + 2'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (opreq_done[k]) begin
          open_lane[k] <= open_lane[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opreq_valid) begin
      open_en[open_in] <= head_src_en;
      open_src[open_in] <= {head_vs3, head_vs2, head_vs1};
    end
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (opreq_valid && open_in == 2'(e)) begin
          open_done[e][k] <= 1'b0;
        end else if (opreq_done[k] && open_lane[k] == 2'(e)) begin
          open_done[e][k] <= 1'b1;
        end
      end
    end
  end

  // reads with wb set, released after their 64th written row
  always_comb begin
    wb_room = 1'b0;
    wb_free = '0;
    for (int e = 3; e >= 0; e--) begin
      if (!wb_valid[e]) begin
        wb_room = 1'b1;
        wb_free = 2'(e);
      end
    end
  end

  assign wb_open = opreq_valid & head_wb;

  // Each lane writes 16 rows of the register, so an entry is complete when
  // every lane has reported 16. Counting per lane keeps adders off the path
  // from the lanes' reports to the pending writes.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        wb_hit[e][k] = wb_done[k] & (wb_done_reg[k] == wb_vd[e]);
        wb_lane_done[e][k] = wb_count[e][k][4] | (wb_hit[e][k] & (wb_count[e][k][3:0] == 4'd15));
      end
      wb_complete[e] = wb_valid[e] & (&wb_lane_done[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wb_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (wb_open && wb_free == 2'(e)) begin
          wb_valid[e] <= 1'b1;
        end else if (wb_complete[e]) begin
          wb_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (wb_open && wb_free == 2'(e)) begin
        wb_vd[e] <= head_vd;
        wb_count[e] <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (wb_hit[e][k] && !wb_count[e][k][4]) begin
            wb_count[e][k] <= wb_count[e][k] + 5'd1;
          end
        end
      end
    end
  end

  // permute destinations, each lane writes 16 rows of each in order
  assign dest_push = perm_go & writes;

  // a compress's destination also waits for the end of its slot
  assign ends = ends_q + 2'(compress_end);

  always_comb begin
    dest_complete = dest_valid[dest_out] & (~dest_compress[dest_out] | (ends != 2'd0));
    for (int k = 0; k < 4; k++) begin
      lane_finish[k] = wr_done[k] & (lane_rows[k] == 4'd15);
      dest_complete &= dest_done[dest_out][k] | (lane_finish[k] & (dest_lane[k] == dest_out));
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dest_valid <= '0;
      dest_in <= '0;
      dest_out <= '0;
      dest_lane <= '0;
      lane_rows <= '0;
    end else begin
      if (dest_complete) begin
        dest_valid[dest_out] <= 1'b0;
        dest_out <= dest_out + 3'd1;
      end
      if (dest_push) begin
        dest_valid[dest_in] <= 1'b1;
        dest_in <= dest_in + 3'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (wr_done[k]) begin
          lane_rows[k] <= lane_rows[k] + 4'd1;
        end
        if (lane_finish[k]) begin
          dest_lane[k] <= dest_lane[k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ends_q <= '0;
    end else begin
      ends_q <= ends - 2'(dest_complete & dest_compress[dest_out]);
    end
  end

  always_ff @(posedge clk) begin
    if (dest_push) begin
      dest_vd[dest_in] <= head_vd;
      dest_compress[dest_in] <= head_op == OP_COMPRESS;
    end
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (dest_push && dest_in == 3'(e)) begin
          dest_done[e][k] <= 1'b0;
        end else if (lane_finish[k] && dest_lane[k] == 3'(e)) begin
          dest_done[e][k] <= 1'b1;
        end
      end
    end
  end

  // pending writes, cleared on the edge that counts the last row
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending_write <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (wb_complete[e]) begin
          pending_write[wb_vd[e]] <= 1'b0;
        end
      end
      if (dest_complete) begin
        pending_write[dest_vd[dest_out]] <= 1'b0;
      end
      if (dispatch && !illegal && writes) begin
        pending_write[head_vd] <= 1'b1;
      end
    end
  end

endmodule
