module vrf_sequencer
  import vrf_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       srst_n,
  input  logic                       port_open,

  input  logic                       perm_go,
  input  logic [3:0]                 head_op,
  input  logic [5:0]                 head_vd,
  input  logic [5:0]                 head_vs1,
  input  logic [5:0]                 head_vs2,
  input  logic [1:0]                 head_eew,
  input  logic [9:0]                 head_amount,
  output logic                       perm_room,
  output logic [SEQ_READS-1:0]       seq_read_valid,
  output logic [SEQ_READS-1:0][5:0]  seq_read_reg,

  output logic [3:0]                 upreq_valid,
  output logic [3:0][5:0]            upreq_reg,
  output logic [3:0][3:0]            upreq_row,
  output beat_t                      beat,

  input  logic                       load_valid,
  output logic                       load_ready,
  output logic                       load_take,
  output logic [4:0]                 load_group,
  output logic [5:0]                 load_vd,
  input  logic                       store_pop
);

  typedef struct packed {
    logic [3:0] op;
    logic [5:0] vd;
    logic [5:0] vs1;
    logic [5:0] vs2;
    logic [1:0] eew;
    logic [7:0] blocks;
    logic [4:0] shift;
  } command_t;

  command_t        head_cmd;
  logic [12:0]     head_bytes;

  command_t        cur;
  logic            cur_valid;
  logic [4:0]      cur_t;
  logic [5:0]      cur_count;
  logic            cur_buffer;
  logic            cur_vs1_open;
  logic            cur_vs2_open;

  command_t [WAITS-1:0] wait_cmd;
  logic [WAITS-1:0]     wait_valid;
  logic [WAITS-1:0]     wait_vs1_open;
  logic [WAITS-1:0]     wait_vs2_open;
  logic [1:0]           wait_count;
  logic [1:0]           wait_kept;
  logic                 wait_push;

  command_t        nxt;
  logic            nxt_valid;
  logic [3:0][1:0] nxt_rows;
  logic [3:0][1:0] rows_needed;
  logic [1:0]      nxt_hold;
  logic [1:0]      hold_next;
  logic            nxt_mask_done;
  logic            nxt_ready;
  logic            nxt_fetching;
  logic            mask_owner;

  logic            trail_valid;
  logic [5:0]      trail_vs1;
  logic [3:0]      store_credit;
  logic            load_ready_q;

  logic            start_nxt;
  logic            start_head;
  command_t        src;
  logic [4:0]      src_t;
  logic [5:0]      src_count;
  logic            src_vs1_open;
  logic            src_vs2_open;

  // what one command reads in this cycle's beat
  typedef struct packed {
    logic       slide_up;
    logic       slide_down;
    logic       gather;
    logic       compress;
    logic       store;
    logic       in_range;
    logic [4:0] near;
    logic       up_hit;
    logic       up_early;
    logic [4:0] early_group;
    logic [5:0] down_sum;
    logic       down_swap;
    logic [5:0] down_group;
    logic       down_hit;
    logic       down_again;
    logic       store_go;
    logic       a_valid;
    logic       b_valid;
    logic [4:0] a_group;
  } reads_t;

  reads_t          cur_reads;
  reads_t          nxt_reads;
  reads_t          head_reads;
  reads_t          reads;

  logic            slide_up;
  logic            slide_down;
  logic            gather;
  logic            compress;
  logic            store;
  logic            in_range;
  logic [4:0]      near;
  logic            up_hit;
  logic            up_early;
  logic [4:0]      early_group;
  logic [5:0]      down_sum;
  logic            down_swap;
  logic [5:0]      down_group;
  logic            down_hit;
  logic            down_again;
  logic            store_go;
  logic            a_valid;
  logic [4:0]      a_group;
  logic            b_valid;
  logic [3:0]      hit_a;
  logic [3:0]      hit_b;
  logic [3:0]      hit_again;
  logic [3:0]      hit_trail;
  logic [3:0]      fetch;
  logic            fixed_end;
  logic            store_end;
  logic            load_end;
  logic            vs1_last;
  logic            vs2_last;
  logic            mask_last;
  beat_t           now;

  logic [3:0]      retire1_valid;
  logic [3:0][5:0] retire1_reg;
  logic [3:0]      retire2_valid;
  logic [3:0][5:0] retire2_reg;

  // the oldest waiting command is the next to start
  assign nxt = wait_cmd[0];
  assign nxt_valid = wait_valid[0];

  // command from the queue head
  assign head_bytes = 13'(head_amount) << head_eew;

  always_comb begin
    head_cmd.op = head_op;
    head_cmd.vd = head_vd;
    head_cmd.vs1 = head_vs1;
    head_cmd.vs2 = head_vs2;
    head_cmd.eew = head_eew;
    head_cmd.blocks = head_bytes[12:5];
    head_cmd.shift = head_bytes[4:0];
  end

  // mask rows a compress needs from each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (nxt.eew)
        2'd0: rows_needed[k] = 2'd2;
        2'd1: rows_needed[k] = 2'd1;
        2'd2: rows_needed[k] = 2'(k < 2);
        default: rows_needed[k] = 2'(k == 0);
      endcase
    end
  end

  assign nxt_mask_done = nxt_rows == rows_needed;
  assign nxt_fetching = nxt_valid & (nxt.op == OP_COMPRESS) & ~nxt_mask_done;

  // A compress starts 3 cycles after it requests mask row 0, which its first
  // group's word select takes from the capture register, and a cycle after
  // its last request, whose element count the crossbar stage of that group
  // needs.
  assign nxt_ready = (nxt.op != OP_COMPRESS) | (nxt_mask_done & (nxt_hold == 2'd0));

  // slot start
  assign start_nxt = ~cur_valid & nxt_valid & nxt_ready;
  assign start_head = ~cur_valid & ~nxt_valid & perm_go & (head_op != OP_COMPRESS);
  assign wait_push = perm_go & ~start_head;
  assign wait_kept = wait_count - 2'(start_nxt);
  assign perm_room = wait_kept != 2'(WAITS);

  always_comb begin
    if (cur_valid) begin
      src = cur;
      src_vs1_open = cur_vs1_open;
      src_vs2_open = cur_vs2_open;
    end else if (start_nxt) begin
      src = nxt;
      src_vs1_open = wait_vs1_open[0];
      src_vs2_open = wait_vs2_open[0];
    end else begin
      src = head_cmd;
      src_vs1_open = head_op != OP_LOAD;
      src_vs2_open = head_op == OP_GATHER;
    end
  end

  assign src_t = cur_valid ? cur_t : 5'd0;
  assign src_count = cur_valid ? cur_count : 6'd0;

  // Reads of this cycle's beat, worked out for each command that can hold the
  // slot: the current one, the oldest waiting one and the queue head. The
  // choice between them waits on the waiting command's mask and on the queue,
  // so it is made after the group arithmetic, which each command's own
  // registers and inputs feed.
  function automatic reads_t beat_reads(command_t c, logic live, logic [4:0] t, logic [5:0] count,
                                        logic [3:0] credit);
    reads_t r;
    logic [4:0] up_group;
    r.slide_up = live & (c.op == OP_SLIDE_UP);
    r.slide_down = live & (c.op == OP_SLIDE_DOWN);
    r.gather = live & (c.op == OP_GATHER);
    r.compress = live & (c.op == OP_COMPRESS);
    r.store = live & (c.op == OP_STORE);

    r.in_range = c.blocks[7:5] == 3'd0;
    r.near = c.blocks[4:0];
    r.up_hit = r.slide_up & r.in_range & (t >= r.near);
    up_group = t - r.near;

    // A slide up by an odd group count forms destination group t + 1 from the
    // current and older windows at beat t, a cycle early, so that a lower row
    // at a byte offset of 16 or more meets the permute bound despite a bank
    // wait. Its group 0 holds no source byte and takes the last beat.
    r.up_early = r.slide_up & r.in_range & r.near[0];
    r.early_group = (t == 5'd31) ? 5'd0 : t + 5'd1;
    r.down_sum = {1'b0, t} + {1'b0, r.near};

    // An odd group count reads group k + 1 first and then group k, so that the
    // first read is on pair 0, which a gather's trailing read leaves free.
    // Group k + 1 is read again on pair 0 beside group k, into the older
    // window, so that destination group 1 keeps its pipeline of 9 cycles.
    r.down_swap = r.slide_down & r.in_range & r.near[0] & (t[4:1] == 4'd0);
    r.down_group = r.down_swap ? {{1'b0, r.near[4:1]} + {4'd0, ~t[0]}, t[0]} : r.down_sum;
    r.down_hit = r.slide_down & r.in_range & ~r.down_group[5];
    r.down_again = r.down_swap & t[0] & (r.near != 5'd31);
    r.store_go = r.store & (credit != 4'd0) & ~count[5];

    r.a_valid = r.up_hit | r.down_hit | r.compress | (r.gather & (t != 5'd0)) | r.store_go;
    r.b_valid = r.gather;

    if (r.slide_up) begin
      r.a_group = up_group;
    end else if (r.slide_down) begin
      r.a_group = r.down_group[4:0];
    end else if (r.gather) begin
      r.a_group = t - 5'd1;
    end else if (r.store) begin
      r.a_group = count[4:0];
    end else begin
      r.a_group = t;
    end
    return r;
  endfunction

  // A waiting command or the queue head starts at beat 0 with no stores sent.
  // The head holds the slot only when it starts, which waits on the issue
  // unit's hazard checks, so that choice comes after the arithmetic as well.
  assign cur_reads = beat_reads(cur, 1'b1, cur_t, cur_count, store_credit);
  assign nxt_reads = beat_reads(nxt, 1'b1, 5'd0, 6'd0, store_credit);
  assign head_reads = start_head ? beat_reads(head_cmd, 1'b1, 5'd0, 6'd0, store_credit)
                                 : beat_reads(head_cmd, 1'b0, 5'd0, 6'd0, store_credit);
  assign reads = cur_valid ? cur_reads : (start_nxt ? nxt_reads : head_reads);

  assign slide_up = reads.slide_up;
  assign slide_down = reads.slide_down;
  assign gather = reads.gather;
  assign compress = reads.compress;
  assign store = reads.store;
  assign in_range = reads.in_range;
  assign near = reads.near;
  assign up_hit = reads.up_hit;
  assign up_early = reads.up_early;
  assign early_group = reads.early_group;
  assign down_sum = reads.down_sum;
  assign down_swap = reads.down_swap;
  assign down_group = reads.down_group;
  assign down_hit = reads.down_hit;
  assign down_again = reads.down_again;
  assign store_go = reads.store_go;
  assign a_valid = reads.a_valid;
  assign b_valid = reads.b_valid;
  assign a_group = reads.a_group;

  // Per-lane up-bus requests, mask rows in the lanes left free. A mask row is
  // fetched as soon as its lane is free, into the buffer that the previous
  // compress did not use, so it never overwrites a row that a running
  // compress still reads.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_a[k] = a_valid & (a_group[0] == k[1]);
      hit_b[k] = b_valid & (src_t[0] == k[1]);
      hit_again[k] = down_again & ~k[1];
      hit_trail[k] = trail_valid & k[1];
      fetch[k] = nxt_fetching & ~start_nxt & (nxt_rows[k] != rows_needed[k])
               & ~(hit_a[k] | hit_b[k] | hit_again[k] | hit_trail[k]);
      upreq_valid[k] = hit_a[k] | hit_b[k] | hit_again[k] | hit_trail[k] | fetch[k];
      if (hit_a[k]) begin
        upreq_reg[k] = src.vs1;
        upreq_row[k] = a_group[4:1];
      end else if (hit_again[k]) begin
        upreq_reg[k] = src.vs1;
        upreq_row[k] = near[4:1] + 4'd1;
      end else if (hit_b[k]) begin
        upreq_reg[k] = src.vs2;
        upreq_row[k] = src_t[4:1];
      end else if (hit_trail[k]) begin
        upreq_reg[k] = trail_vs1;
        upreq_row[k] = 4'd15;
      end else begin
        upreq_reg[k] = nxt.vs2;
        upreq_row[k] = {3'd0, nxt_rows[k][0]};
      end
    end
  end

  // what the crossbar needs to know about this beat
  always_comb begin
    now.valid = slide_up | slide_down | gather | compress;
    now.op = src.op;
    now.group = up_early ? early_group : src_t;
    now.vd = src.vd;
    now.eew = src.eew;
    now.shift = src.shift;
    if (up_early) begin
      now.low_from = (up_hit & (src_t != 5'd31)) ? WINDOW_PREV : WINDOW_NONE;
      now.high_from = ((src_t >= near - 5'd1) & (src_t != 5'd31)) ? WINDOW_CUR : WINDOW_NONE;
    end else if (slide_up) begin
      now.low_from = (in_range & (src_t > near)) ? WINDOW_PREV2 : WINDOW_NONE;
      now.high_from = up_hit ? WINDOW_PREV : WINDOW_NONE;
    end else if (down_swap && !src_t[0]) begin
      now.low_from = WINDOW_CUR;
      now.high_from = (near != 5'd31) ? WINDOW_PREV : WINDOW_NONE;
    end else if (down_swap) begin
      now.low_from = down_again ? WINDOW_PREV : WINDOW_NONE;
      now.high_from = (near < 5'd30) ? WINDOW_CUR : WINDOW_NONE;
    end else begin
      now.low_from = down_hit ? WINDOW_PREV : WINDOW_NONE;
      now.high_from = (in_range & (down_sum < 6'd31)) ? WINDOW_CUR : WINDOW_NONE;
    end
    now.cur_pair = gather ? src_t[0] : (down_swap | ~down_sum[0]);
    now.data_arrive = up_hit | down_hit | compress;
    now.data_pair = a_group[0] & ~down_again;
    now.store_arrive = store_go;
    now.store_pair = src_count[0];
    now.mask_arrive = fetch;
    for (int k = 0; k < 4; k++) begin
      now.mask_local[k] = nxt_rows[k][0];
    end
    now.mask_first = nxt_rows == '0;
    now.mask_buffer = mask_owner ^ now.mask_first;
    now.buffer = cur_valid ? cur_buffer : mask_owner;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat <= '0;
    end else begin
      beat <= now;
    end
  end

  // end of the slot and last reads of each source
  assign fixed_end = (slide_up | slide_down | gather | compress) & (src_t == 5'd31);
  assign store_end = store_go & (src_count == 6'd31);
  assign load_end = cur_valid & (cur.op == OP_LOAD) & load_take & (cur_count == 6'd31);

  assign vs1_last = src_vs1_open & ((slide_up & (in_range ? (src_t == 5'd31) : (src_t == 5'd0)))
                                  | (slide_down & (in_range ? (down_group == 6'd31) : (src_t == 5'd0)))
                                  | (compress & (src_t == 5'd31))
                                  | store_end);
  assign vs2_last = src_vs2_open & gather & (src_t == 5'd31);

  always_comb begin
    mask_last = |fetch;
    for (int k = 0; k < 4; k++) begin
      mask_last &= (nxt_rows[k] + 2'(fetch[k])) == rows_needed[k];
    end
  end

  // current command
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cur_valid <= 1'b0;
      trail_valid <= 1'b0;
    end else begin
      if (start_nxt || start_head) begin
        cur_valid <= 1'b1;
      end else if (fixed_end || store_end || load_end) begin
        cur_valid <= 1'b0;
      end
      trail_valid <= cur_valid & gather & fixed_end;
    end
  end

  always_ff @(posedge clk) begin
    if (start_nxt || start_head) begin
      cur <= src;
      cur_t <= 5'd1;
      cur_count <= 6'(store_go);
      cur_buffer <= mask_owner;
      cur_vs1_open <= src_vs1_open & ~vs1_last;
      cur_vs2_open <= src_vs2_open & ~vs2_last;
    end else begin
      cur_t <= cur_t + 5'd1;
      cur_count <= cur_count + 6'(store_go) + 6'(load_take);
      if (vs1_last) begin
        cur_vs1_open <= 1'b0;
      end
      if (vs2_last) begin
        cur_vs2_open <= 1'b0;
      end
    end
    trail_vs1 <= cur.vs1;
  end

`ifndef SYNTHESIS
  // The checks start once the internal reset has been seen, so that a random
  // start state ahead of the reset fires none of them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && srst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert ($countones({hit_a[k], hit_b[k], hit_again[k], hit_trail[k], fetch[k]}) <= 1)
          else $error("lane %0d: two up-bus requests in one cycle", k);
      end
      assert (!(vs1_last && (slide_up || slide_down) && in_range && !a_valid))
        else $error("slide retires its source on a cycle without a read");
    end
  end
`endif

  // commands waiting for the slot, the oldest fetching its mask
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wait_count <= '0;
      wait_valid <= '0;
    end else begin
      wait_count <= wait_kept + 2'(wait_push);
      for (int e = 0; e < WAITS; e++) begin
        wait_valid[e] <= 2'(e) < wait_kept + 2'(wait_push);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WAITS; e++) begin
      if (wait_push && wait_kept == 2'(e)) begin
        wait_cmd[e] <= head_cmd;
        wait_vs1_open[e] <= head_op != OP_LOAD;
        wait_vs2_open[e] <= (head_op == OP_GATHER) | (head_op == OP_COMPRESS);
      end else if (start_nxt && e < WAITS - 1) begin
        wait_cmd[e] <= wait_cmd[e + 1];
        wait_vs1_open[e] <= wait_vs1_open[e + 1];
        wait_vs2_open[e] <= wait_vs2_open[e + 1];
      end else if (e == 0 && mask_last) begin
        wait_vs2_open[0] <= 1'b0;
      end
    end
  end

  // cycles the mask still holds a compress back
  always_comb begin
    hold_next = (nxt_hold == 2'd0) ? 2'd0 : nxt_hold - 2'd1;
    if (fetch[0] && nxt_rows[0] == 2'd0) begin
      hold_next = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start_nxt || (wait_push && wait_kept == 2'd0)) begin
      nxt_rows <= '0;
      nxt_hold <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        nxt_rows[k] <= nxt_rows[k] + 2'(fetch[k]);
      end
      nxt_hold <= hold_next;
    end
  end

  // each compress takes the other mask buffer as it begins fetching
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mask_owner <= 1'b0;
    end else if (|fetch && nxt_rows == '0) begin
      mask_owner <= ~mask_owner;
    end
  end

  // store credits and the load port
  assign load_take = load_valid & load_ready_q & port_open;
  assign load_ready = load_ready_q;
  assign load_group = cur_count[4:0];
  assign load_vd = cur.vd;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      store_credit <= 4'(STORE_DEPTH);
      load_ready_q <= 1'b0;
    end else begin
      store_credit <= store_credit - 4'(store_go) + 4'(store_pop);
      load_ready_q <= cur_valid & (cur.op == OP_LOAD) & ~load_end;
    end
  end

  // Sources stay pending two more cycles after their last request, until
  // the lanes have made that SRAM read.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      retire1_valid <= '0;
      retire2_valid <= '0;
    end else begin
      retire1_valid <= {mask_last, trail_valid, vs2_last, vs1_last};
      retire2_valid <= retire1_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire1_reg <= {nxt.vs2, trail_vs1, src.vs2, src.vs1};
    retire2_reg <= retire1_reg;
  end

  always_comb begin
    seq_read_valid = '0;
    seq_read_reg = '0;
    seq_read_valid[1:0] = {cur_valid & cur_vs2_open, cur_valid & cur_vs1_open};
    seq_read_reg[1:0] = {cur.vs2, cur.vs1};
    for (int e = 0; e < WAITS; e++) begin
      seq_read_valid[2 + 2*e +: 2] = {wait_valid[e] & wait_vs2_open[e], wait_valid[e] & wait_vs1_open[e]};
      seq_read_reg[2 + 2*e +: 2] = {wait_cmd[e].vs2, wait_cmd[e].vs1};
    end
    seq_read_valid[2 + 2*WAITS] = trail_valid;
    seq_read_reg[2 + 2*WAITS] = trail_vs1;
    seq_read_valid[3 + 2*WAITS +: 8] = {retire2_valid, retire1_valid};
    seq_read_reg[3 + 2*WAITS +: 8] = {retire2_reg, retire1_reg};
  end

endmodule
