module vrf_spine_xbar
  import vrf_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  beat_t                 issued,

  input  logic [3:0]             up_valid,
  input  logic [3:0][127:0]      up_data,
  input  logic [3:0][15:0]       up_parity,

  input  logic                   load_pre_valid,
  input  logic [4:0]             load_pre_group,
  input  logic [5:0]             load_pre_vd,
  input  logic [31:0][7:0]       load_data,
  input  logic [31:0]            load_parity,

  output logic                   store_push,
  output logic [31:0][7:0]       store_data,
  output logic [31:0]            store_parity,

  output logic [3:0]             out_valid,
  output logic [3:0][3:0]        out_row,
  output logic [1:0][5:0]        out_vd,
  output logic [1:0][31:0][7:0]  out_data,
  output logic [1:0][31:0]       out_parity,
  output logic [1:0][31:0]       out_poison,
  output logic                   compress_end
);

  localparam logic [2:0] FROM_CUR   = 3'b001;
  localparam logic [2:0] FROM_PREV  = 3'b010;
  localparam logic [2:0] FROM_PREV2 = 3'b100;

  function automatic logic [2:0] window(logic [1:0] from);
    case (from)
      WINDOW_CUR: return FROM_CUR;
      WINDOW_PREV: return FROM_PREV;
      WINDOW_PREV2: return FROM_PREV2;
      default: return 3'b000;
    endcase
  endfunction

  beat_t [5:1]            beat;

  logic [3:0][127:0]      up_data_q;
  logic [3:0][15:0]       up_parity_q;
  logic [3:0]             up_valid_q;
  logic [1:0][31:0][7:0]  pair_data;
  logic [1:0][31:0]       pair_parity;

  logic [31:0][7:0]       prev_data;
  logic [31:0]            prev_parity;
  logic [31:0][7:0]       prev2_data;
  logic [31:0]            prev2_parity;

  // compress mask buffers and what is known of each
  logic [3:0][15:0]       lane_bad;
  logic [1:0][7:0]        row_write;
  logic [1:0][7:0][127:0] mask_rows;
  logic [1:0][7:0][15:0]  mask_byte_bad;
  logic [1:0][10:0]       buffer_total;
  logic [1:0]             buffer_bad;
  logic [3:0][1:0][6:0]   row_count_q;
  logic [3:0]             row_bad_q;
  logic                   row_arrive_q;
  logic                   row_first_q;
  logic                   row_buffer_q;
  logic [10:0]            row_sum;
  logic                   row_any_bad;

  // compress select pipeline
  logic [2047:0]          mask_bits;
  logic [255:0]           mask_bad_bits;
  logic [5:0]             mask_index_q;
  logic                   mask_bypass;
  logic [31:0]            mask_word;
  logic [3:0]             word_bad;
  logic [31:0]            byte_mask;
  logic [3:0]             block_bad;
  logic [31:0]            mask1_q;
  logic [3:0]             bad1_q;
  logic [3:0][3:0]        block_zeros;
  logic [3:0][3:0]        zeros1_q;
  logic [31:0][4:0]       shift_next;
  logic                   earlier_bad;
  logic                   earlier_bad_q;
  logic [31:0][4:0]       shift3_q;
  logic [31:0]            mask3_q;
  logic [31:0]            bad3_q;
  logic [5:0]             count3_q;
  logic [5:0][31:0]       item_valid;
  logic [5:0][31:0][4:0]  item_index;
  logic [5:0][31:0]       item_bad;
  logic [4:0][31:0][4:0]  item_shift;
  logic [31:0]            packed4_valid;
  logic [31:0][4:0]       packed4_index;
  logic [31:0]            packed4_bad;
  logic [5:0]             count4_q;
  logic [5:0][31:0]       rot_valid;
  logic [5:0][31:0][4:0]  rot_index;
  logic [5:0][31:0]       rot_bad;
  logic [4:0]             carry_q;
  logic [4:0]             done_q;
  logic [4:0]             carry;
  logic [4:0]             done;
  logic [5:0]             fill_to;
  logic                   full;

  // compress rows, decided at the crossbar stage
  logic                   pack_valid_q;
  logic                   pack_first_q;
  logic                   pack_last_q;
  logic [4:0]             end_q;
  logic                   pack_buffer_q;
  logic [1:0]             pack_eew_q;
  logic [4:0]             pack_carry_q;
  logic [4:0]             pack_done_q;
  logic [5:0]             pack_fill_q;
  logic [5:0]             pack_count_q;
  logic [10:0]            total_q;
  logic                   any_bad_q;
  logic [10:0]            total;
  logic                   any_bad;
  logic [10:0]            packed_after;
  logic                   last_here;
  logic [3:0]             part_rows;
  logic [3:0]             emit_rows;
  logic [6:0]             packed_rows;
  logic [3:0][4:0]        fill_count_q;
  logic [3:0][4:0]        fill_count;
  logic [3:0][4:0]        fill_local;
  logic [3:0]             lane_emit;
  logic [3:0]             lane_fill;
  logic [3:0][3:0]        lane_row;
  logic [1:0]             pair_open;

  // gather index
  logic [31:0][7:0]       index_data;
  logic [31:0]            index_bad;

  // controls of the next output, decided a cycle ahead
  logic [31:0][2:0]       src_next;
  logic [31:0][4:0]       sel_next;
  logic [31:0]            zero_next;
  logic [31:0]            poison_next;
  logic [4:0]             merge_next;
  logic                   fill_tail_next;
  logic [5:0]             fill_from_next;
  logic                   cur_pair_next;
  logic                   acc_write_next;
  logic                   acc_from_x_next;
  logic                   valid1_next;
  logic [4:0]             group1_next;
  logic [5:0]             vd_next;

  logic [31:0][2:0]       src_q;
  logic [31:0][4:0]       sel_q;
  logic [31:0]            zero_q;
  logic [31:0]            poison_q;
  logic [4:0]             merge_q;
  logic                   fill_tail_q;
  logic [5:0]             fill_from_q;
  logic                   cur_pair_q;
  logic                   acc_write_q;
  logic                   acc_from_x_q;
  logic                   valid1_q;
  logic [4:0]             group1_q;
  logic [5:0]             vd_q;

  // data path
  logic [31:0]            take_acc;
  logic [31:0]            fill1;
  logic [31:0]            fill2;
  logic [31:0][7:0]       cur_data;
  logic [31:0]            cur_parity;
  logic [31:0][7:0]       z_data;
  logic [31:0]            z_parity;
  logic [31:0][7:0]       x_data;
  logic [31:0]            x_parity;
  logic [31:0]            x_poison;
  logic [31:0][7:0]       m_data;
  logic [31:0]            m_parity;
  logic [31:0]            m_poison;
  logic [31:0][7:0]       o1_data;
  logic [31:0]            o1_parity;
  logic [31:0]            o1_poison;
  logic [31:0][7:0]       o2_data;
  logic [31:0]            o2_parity;
  logic [31:0]            o2_poison;
  logic                   acc_clk;
  logic [31:0][7:0]       acc_data;
  logic [31:0]            acc_parity;
  logic [31:0]            acc_poison;

  // beats issued by the sequencer, followed to the cycle their rows arrive
  assign beat[1] = issued;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat[5:2] <= '0;
    end else begin
      beat[5:2] <= beat[4:1];
    end
  end

  // up-bus capture
  always_ff @(posedge clk) begin
    up_data_q <= up_data;
    up_parity_q <= up_parity;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      up_valid_q <= '0;
    end else begin
      up_valid_q <= up_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_data[p] = {up_data_q[2*p+1], up_data_q[2*p]};
    assign pair_parity[p] = {up_parity_q[2*p+1], up_parity_q[2*p]};
  end

`ifndef SYNTHESIS
  // The checks below start once the internal reset has been seen, so that a
  // random start state ahead of the reset fires none of them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && srst_n && beat[5].data_arrive) begin
      assert (up_valid_q[2*beat[5].data_pair] && up_valid_q[2*beat[5].data_pair+1]);
    end
  end
`endif

  // source window, or the load group in its place
  always_ff @(posedge clk) begin
    if (load_pre_valid) begin
      prev_data <= load_data;
      prev_parity <= load_parity;
    end else begin
      prev_data <= pair_data[beat[5].data_pair];
      prev_parity <= pair_parity[beat[5].data_pair];
    end
    prev2_data <= prev_data;
    prev2_parity <= prev_parity;
  end

  // store groups go straight to the store port
  assign store_push = beat[5].store_arrive;
  assign store_data = pair_data[beat[5].store_pair];
  assign store_parity = pair_parity[beat[5].store_pair];

  // mask rows and the parity of each mask byte, into the buffer of their compress
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        lane_bad[k][i] = ^{up_data_q[k][8*i +: 8], up_parity_q[k][i]};
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 8; m++) begin
        row_write[b][m] = beat[5].mask_arrive[m % 4] & (beat[5].mask_local[m % 4] == 1'(m / 4))
                        & (beat[5].mask_buffer == 1'(b));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 8; m++) begin : g_row
      logic         row_clk;
      logic [127:0] row_q;
      logic [15:0]  bad_q;

      vrf_clock_gate u_gate (
        .clk     (clk),
        .enable  (row_write[b][m]),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= up_data_q[m % 4];
        bad_q <= lane_bad[m % 4];
      end

      assign mask_rows[b][m] = row_q;
      assign mask_byte_bad[b][m] = bad_q;
    end
  end

  // element count and any bad byte of each buffer, summed as rows arrive
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      row_arrive_q <= 1'b0;
    end else begin
      row_arrive_q <= |beat[5].mask_arrive;
    end
  end

  always_ff @(posedge clk) begin
    row_first_q <= beat[5].mask_first;
    row_buffer_q <= beat[5].mask_buffer;
    for (int k = 0; k < 4; k++) begin
      row_count_q[k] <= '0;
      row_bad_q[k] <= 1'b0;
      if (beat[5].mask_arrive[k]) begin
        row_count_q[k][0] <= 7'($countones(up_data_q[k][63:0]));
        row_count_q[k][1] <= 7'($countones(up_data_q[k][127:64]));
        row_bad_q[k] <= |lane_bad[k];
      end
    end
  end

  // the first row of a compress clears what the buffer held
  always_comb begin
    row_sum = (row_first_q ? 11'd0 : buffer_total[row_buffer_q])
            + 11'(row_count_q[0][0]) + 11'(row_count_q[0][1]) + 11'(row_count_q[1][0]) + 11'(row_count_q[1][1])
            + 11'(row_count_q[2][0]) + 11'(row_count_q[2][1]) + 11'(row_count_q[3][0]) + 11'(row_count_q[3][1]);
    row_any_bad = (~row_first_q & buffer_bad[row_buffer_q]) | (|row_bad_q);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      buffer_total <= '0;
      buffer_bad <= '0;
    end else if (row_arrive_q) begin
      buffer_total[row_buffer_q] <= row_sum;
      buffer_bad[row_buffer_q] <= row_any_bad;
    end
  end

`ifndef SYNTHESIS
  // Rows written for the buffer's own compress and rows its word select has
  // read, both cleared as the sequencer gives the buffer to a compress.
  logic [1:0][7:0] row_fresh;
  logic [1:0][7:0] row_read;
  logic [1:0]      buffer_reading;
  logic            given;
  logic            select_valid;
  logic            place_first;
  logic [7:0]      rows_needed;

  assign given = (|beat[1].mask_arrive) & beat[1].mask_first;
  assign select_valid = beat[2].valid & (beat[2].op == OP_COMPRESS);
  assign place_first = beat[5].valid & (beat[5].op == OP_COMPRESS) & (beat[5].group == 5'd0);
  always_comb begin
    case (beat[5].eew)
      2'd0: rows_needed = 8'hFF;
      2'd1: rows_needed = 8'h0F;
      2'd2: rows_needed = 8'h03;
      default: rows_needed = 8'h01;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      row_fresh <= '0;
      row_read <= '0;
      buffer_reading <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (given && beat[1].mask_buffer == 1'(b)) begin
          row_fresh[b] <= '0;
          row_read[b] <= '0;
        end else begin
          row_fresh[b] <= row_fresh[b] | row_write[b];
          if (select_valid && mask_index_q[5] == 1'(b)) begin
            row_read[b][mask_index_q[4:2]] <= 1'b1;
          end
        end
        if (select_valid && mask_index_q[5] == 1'(b)) begin
          buffer_reading[b] <= beat[2].group != 5'd31;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && srst_n) begin
      if (select_valid) begin
        assert (row_fresh[mask_index_q[5]][mask_index_q[4:2]] || mask_bypass)
          else $error("word select of group %0d reads mask row %0d before it arrives", beat[2].group, mask_index_q[4:2]);
      end
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 8; m++) begin
          if (row_write[b][m]) begin
            assert (!row_read[b][m]) else $error("mask row %0d written into buffer %0d after its compress read it", m, b);
          end
        end
        if (given && beat[1].mask_buffer == 1'(b)) begin
          assert (!buffer_reading[b] && !(select_valid && mask_index_q[5] == 1'(b)))
            else $error("mask buffer %0d given to a compress while another one reads it", b);
        end
      end
      if (place_first) begin
        assert ((row_fresh[beat[5].buffer] & rows_needed) == rows_needed)
          else $error("compress places group 0 before its mask rows arrive");
      end
      if (pack_valid_q && pack_first_q) begin
        assert (!(row_arrive_q && row_buffer_q == pack_buffer_q) && !(|beat[5].mask_arrive && beat[5].mask_buffer == pack_buffer_q))
          else $error("compress writes its first rows before its element count is complete");
      end
    end
  end
`endif

  // compress stage 1: mask bits of the group, one per byte
  assign mask_bits = mask_rows;
  assign mask_bad_bits = mask_byte_bad;

  // the word index is taken a cycle early, off the mask select path
  always_ff @(posedge clk) begin
    mask_index_q <= {beat[1].buffer, 5'(beat[1].group >> beat[1].eew)};
  end

  // A row written into its buffer in this cycle is taken from the capture
  // register instead, so that a compress can start 3 cycles after mask row 0.
  assign mask_bypass = row_write[mask_index_q[5]][mask_index_q[4:2]];
  assign mask_word = mask_bypass ? up_data_q[mask_index_q[3:2]][32*mask_index_q[1:0] +: 32]
                                 : mask_bits[32*mask_index_q +: 32];
  assign word_bad = mask_bypass ? lane_bad[mask_index_q[3:2]][4*mask_index_q[1:0] +: 4]
                                : mask_bad_bits[4*mask_index_q +: 4];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (beat[2].eew)
        2'd0: byte_mask[i] = mask_word[i];
        2'd1: byte_mask[i] = mask_word[16*beat[2].group[0] + i/2];
        2'd2: byte_mask[i] = mask_word[8*beat[2].group[1:0] + i/4];
        default: byte_mask[i] = mask_word[4*beat[2].group[2:0] + i/8];
      endcase
    end
  end

  // bad mask bytes up to each block of eight data bytes, within the group
  always_comb begin
    case (beat[2].eew)
      2'd0: block_bad = {|word_bad, |word_bad[2:0], |word_bad[1:0], word_bad[0]};
      2'd1: begin
        block_bad[1:0] = {2{word_bad[2*beat[2].group[0]]}};
        block_bad[3:2] = {2{|word_bad[2*beat[2].group[0] +: 2]}};
      end
      2'd2: block_bad = {4{word_bad[beat[2].group[1:0]]}};
      default: block_bad = {4{word_bad[beat[2].group[2:1]]}};
    endcase
  end

  // bytes dropped in each block of eight, counted a stage early
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_zeros[b] = '0;
      for (int i = 0; i < 8; i++) begin
        block_zeros[b] += {3'd0, ~byte_mask[8*b+i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    mask1_q <= byte_mask;
    bad1_q <= block_bad;
    zeros1_q <= block_zeros;
  end

  // compress stage 2: shift of each byte, byte count, poisoned sources
  // Each shift is one sum of the earlier block counts and the dropped bytes
  // before it in its block, so that it maps to a single carry-save tree.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_next[i] = '0;
      for (int c = 0; c < i / 8; c++) begin
        shift_next[i] += 5'(zeros1_q[c]);
      end
      for (int j = 8 * (i / 8); j < i; j++) begin
        shift_next[i] += {4'd0, ~mask1_q[j]};
      end
    end
  end

  // A data byte is poisoned from the first element of a bad mask byte on, so
  // each group adds a flag of the bad bytes of the groups before it.
  assign earlier_bad = (beat[3].group != 5'd0) & earlier_bad_q;

  always_ff @(posedge clk) begin
    mask3_q <= mask1_q;
    count3_q <= 6'd32 - 6'(zeros1_q[0]) - 6'(zeros1_q[1]) - 6'(zeros1_q[2]) - 6'(zeros1_q[3]);
    shift3_q <= shift_next;
    earlier_bad_q <= earlier_bad | bad1_q[3];
    for (int i = 0; i < 32; i++) begin
      bad3_q[i] <= earlier_bad | bad1_q[i / 8];
    end
  end

  // compress stage 3: pack the selected bytes down, low shift bits first
  for (genvar i = 0; i < 32; i++) begin : g_item
    assign item_valid[0][i] = mask3_q[i];
    assign item_index[0][i] = 5'(i);
    assign item_bad[0][i] = bad3_q[i];
    assign item_shift[0][i] = shift3_q[i];
  end

  for (genvar s = 0; s < 5; s++) begin : g_pack
    for (genvar i = 0; i < 32; i++) begin : g_byte
      if (i + (1 << s) < 32) begin : g_move
        logic move;
        assign move = item_valid[s][i + (1 << s)] & item_shift[s][i + (1 << s)][s];
        assign item_valid[s+1][i] = move | (item_valid[s][i] & ~item_shift[s][i][s]);
        assign item_index[s+1][i] = move ? item_index[s][i + (1 << s)] : item_index[s][i];
        assign item_bad[s+1][i] = move ? item_bad[s][i + (1 << s)] : item_bad[s][i];
        if (s < 4) begin : g_shift
          assign item_shift[s+1][i] = move ? item_shift[s][i + (1 << s)] : item_shift[s][i];
        end
      end else begin : g_stay
        assign item_valid[s+1][i] = item_valid[s][i] & ~item_shift[s][i][s];
        assign item_index[s+1][i] = item_index[s][i];
        assign item_bad[s+1][i] = item_bad[s][i];
        if (s < 4) begin : g_shift
          assign item_shift[s+1][i] = item_shift[s][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    packed4_valid <= item_valid[5];
    packed4_index <= item_index[5];
    packed4_bad <= item_bad[5];
    count4_q <= count3_q;
  end

  // compress stage 4: rotate behind the carried bytes and place the group
  assign carry = (beat[5].group == 5'd0) ? 5'd0 : carry_q;
  assign done = (beat[5].group == 5'd0) ? 5'd0 : done_q;
  assign fill_to = 6'(carry) + count4_q;
  assign full = fill_to[5];

  assign rot_valid[0] = packed4_valid;
  assign rot_index[0] = packed4_index;
  assign rot_bad[0] = packed4_bad;

  for (genvar s = 0; s < 5; s++) begin : g_rotate
    for (genvar j = 0; j < 32; j++) begin : g_byte
      localparam int FROM = (j - (1 << s)) & 31;
      assign rot_valid[s+1][j] = carry[s] ? rot_valid[s][FROM] : rot_valid[s][j];
      assign rot_index[s+1][j] = carry[s] ? rot_index[s][FROM] : rot_index[s][j];
      assign rot_bad[s+1][j] = carry[s] ? rot_bad[s][FROM] : rot_bad[s][j];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      carry_q <= '0;
      done_q <= '0;
    end else if (beat[5].valid && beat[5].op == OP_COMPRESS) begin
      carry_q <= fill_to[4:0];
      done_q <= done + 5'(full);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pack_valid_q <= 1'b0;
    end else begin
      pack_valid_q <= beat[5].valid & (beat[5].op == OP_COMPRESS) & ~load_pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    pack_first_q <= beat[5].group == 5'd0;
    pack_last_q <= beat[5].group == 5'd31;
    pack_buffer_q <= beat[5].buffer;
    pack_eew_q <= beat[5].eew;
    pack_carry_q <= carry;
    pack_done_q <= done;
    pack_fill_q <= fill_to;
    pack_count_q <= count4_q;
  end

  // Compress rows are written as they complete, and the partial row with the
  // group of the last element. The packed length and any bad mask byte are
  // first needed here, a stage after the placement, so that a compress can
  // start a cycle after its last mask row.
  assign total = pack_first_q ? buffer_total[pack_buffer_q] << pack_eew_q : total_q;
  assign any_bad = pack_first_q ? buffer_bad[pack_buffer_q] : any_bad_q;
  assign packed_after = {1'b0, pack_done_q, pack_carry_q} + 11'(pack_count_q);
  assign last_here = (pack_count_q != 6'd0) & (packed_after == total) & (total[3:0] != 4'd0);
  assign part_rows = {4{last_here}} & (4'b0001 << pack_fill_q[5:4]);

  // rows of the open group (0, 1) and of the next (2, 3)
  assign emit_rows[0] = ((pack_carry_q < 5'd16) & (pack_fill_q >= 6'd16)) | part_rows[0];
  assign emit_rows[1] = pack_fill_q[5] | part_rows[1];
  assign emit_rows[2] = (pack_fill_q >= 6'd48) | part_rows[2];
  assign emit_rows[3] = part_rows[3];

  // Fill rows follow the packed rows in increasing order on each lane, in
  // the cycles that lane takes no packed row, so a compress with few
  // elements writes its last row and releases its destination early.
  assign packed_rows = 7'((total + 11'd15) >> 4);

  always_comb begin
    pair_open = {pack_done_q[0], ~pack_done_q[0]};
    for (int k = 0; k < 4; k++) begin
      fill_count[k] = pack_first_q ? 5'd0 : fill_count_q[k];
      fill_local[k] = 5'((packed_rows + 7'd3 - 7'(k)) >> 2) + fill_count[k];
      lane_emit[k] = pair_open[k / 2] ? emit_rows[k % 2] : emit_rows[2 + k % 2];
      lane_fill[k] = ~lane_emit[k] & ~fill_local[k][4];
      if (lane_fill[k]) begin
        lane_row[k] = fill_local[k][3:0];
      end else if (pair_open[k / 2]) begin
        lane_row[k] = pack_done_q[4:1];
      end else begin
        lane_row[k] = 4'((pack_done_q + 5'd1) >> 1);
      end
    end
  end

  // A compress with few elements writes its last row early, but its
  // destination is released only when a row of data group 31 would have been
  // reported, so that a dependent read starts at S + 45 for every permute.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      end_q <= '0;
    end else begin
      end_q <= {end_q[3:0], pack_valid_q & pack_last_q};
    end
  end

  assign compress_end = end_q[4];

  always_ff @(posedge clk) begin
    if (pack_valid_q) begin
      total_q <= total;
      any_bad_q <= any_bad;
      for (int k = 0; k < 4; k++) begin
        fill_count_q[k] <= fill_count[k] + 5'(lane_fill[k]);
      end
    end
  end

  // gather index, checked as it arrives
  assign index_data = pair_data[beat[5].cur_pair];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      index_bad[i] = ^{index_data[i], pair_parity[beat[5].cur_pair][i]};
    end
  end

  // controls of the output formed in the next cycle
  always_comb begin
    src_next = '0;
    sel_next = '0;
    zero_next = '0;
    poison_next = '0;
    merge_next = '0;
    fill_tail_next = 1'b0;
    fill_from_next = fill_to;
    cur_pair_next = beat[5].cur_pair;
    acc_write_next = 1'b0;
    acc_from_x_next = 1'b0;
    valid1_next = 1'b0;
    group1_next = beat[5].group;
    vd_next = beat[5].vd;
    if (load_pre_valid) begin
      valid1_next = 1'b1;
      group1_next = load_pre_group;
      vd_next = load_pre_vd;
      for (int j = 0; j < 32; j++) begin
        src_next[j] = FROM_PREV;
        sel_next[j] = 5'(j);
      end
    end else if (beat[5].valid) begin
      case (beat[5].op)
        OP_SLIDE_UP: begin
          valid1_next = 1'b1;
          for (int i = 0; i < 32; i++) begin
            if (i + 32'(beat[5].shift) < 32) begin
              src_next[i] = window(beat[5].high_from);
            end else begin
              src_next[i] = window(beat[5].low_from);
            end
            sel_next[i] = 5'(i) - beat[5].shift;
          end
        end
        OP_SLIDE_DOWN: begin
          valid1_next = 1'b1;
          for (int i = 0; i < 32; i++) begin
            if (i >= 32'(beat[5].shift)) begin
              src_next[i] = window(beat[5].low_from);
            end else begin
              src_next[i] = window(beat[5].high_from);
            end
            sel_next[i] = 5'(i) + beat[5].shift;
          end
        end
        OP_GATHER: begin
          valid1_next = 1'b1;
          for (int j = 0; j < 32; j++) begin
            src_next[j] = FROM_CUR;
            case (beat[5].eew)
              2'd0: begin
                sel_next[j] = index_data[j][4:0];
                zero_next[j] = index_data[j][7:5] != 3'd0;
                poison_next[j] = index_bad[j];
              end
              2'd1: begin
                sel_next[j] = {index_data[j & ~1][3:0], 1'(j)};
                zero_next[j] = (index_data[j & ~1][7:4] != 4'd0) | (index_data[j | 1] != 8'd0);
                poison_next[j] = |index_bad[(j & ~1) +: 2];
              end
              2'd2: begin
                sel_next[j] = {index_data[j & ~3][2:0], 2'(j)};
                zero_next[j] = (index_data[j & ~3][7:3] != 5'd0) | (index_data[(j & ~3) + 1] != 8'd0)
                             | (index_data[(j & ~3) + 2] != 8'd0) | (index_data[(j & ~3) + 3] != 8'd0);
                poison_next[j] = |index_bad[(j & ~3) +: 4];
              end
              default: begin
                sel_next[j] = {index_data[j & ~7][1:0], 3'(j)};
                zero_next[j] = index_data[j & ~7][7:2] != 6'd0;
                for (int b = 1; b < 8; b++) begin
                  zero_next[j] |= index_data[(j & ~7) + b] != 8'd0;
                end
                poison_next[j] = |index_bad[(j & ~7) +: 8];
              end
            endcase
          end
        end
        OP_COMPRESS: begin
          acc_write_next = 1'b1;
          acc_from_x_next = full;
          merge_next = carry;
          fill_tail_next = 1'b1;
          for (int j = 0; j < 32; j++) begin
            src_next[j] = FROM_PREV;
            sel_next[j] = rot_index[5][j];
            poison_next[j] = rot_valid[5][j] & rot_bad[5][j];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    src_q <= src_next;
    sel_q <= sel_next;
    zero_q <= zero_next;
    poison_q <= poison_next;
    merge_q <= merge_next;
    fill_tail_q <= fill_tail_next;
    fill_from_q <= fill_from_next;
    cur_pair_q <= cur_pair_next;
    acc_from_x_q <= acc_from_x_next;
    group1_q <= group1_next;
    vd_q <= vd_next;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid1_q <= 1'b0;
      acc_write_q <= 1'b0;
    end else begin
      valid1_q <= valid1_next;
      acc_write_q <= acc_write_next;
    end
  end

  // the crossbar: window select, any byte to any byte, carry merge
  assign cur_data = pair_data[cur_pair_q];
  assign cur_parity = pair_parity[cur_pair_q];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      z_data[i] = ({8{src_q[i][0]}} & cur_data[i])
                | ({8{src_q[i][1]}} & prev_data[i])
                | ({8{src_q[i][2]}} & prev2_data[i]);
      z_parity[i] = (src_q[i][0] & cur_parity[i])
                  | (src_q[i][1] & prev_parity[i])
                  | (src_q[i][2] & prev2_parity[i]);
    end
    for (int j = 0; j < 32; j++) begin
      x_data[j] = zero_q[j] ? 8'd0 : z_data[sel_q[j]];
      x_parity[j] = ~zero_q[j] & z_parity[sel_q[j]];
      x_poison[j] = poison_q[j];
      take_acc[j] = 5'(j) < merge_q;
      fill1[j] = fill_tail_q & (6'(j) >= fill_from_q);
      fill2[j] = 5'(j) >= fill_from_q[4:0];
      m_data[j] = take_acc[j] ? acc_data[j] : x_data[j];
      m_parity[j] = take_acc[j] ? acc_parity[j] : x_parity[j];
      m_poison[j] = take_acc[j] ? acc_poison[j] : x_poison[j];
      o1_data[j] = fill1[j] ? 8'd0 : m_data[j];
      o1_parity[j] = ~fill1[j] & m_parity[j];
      o1_poison[j] = fill1[j] ? any_bad : m_poison[j];
      o2_data[j] = fill2[j] ? 8'd0 : x_data[j];
      o2_parity[j] = ~fill2[j] & x_parity[j];
      o2_poison[j] = fill2[j] ? any_bad : x_poison[j];
    end
  end

  vrf_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_write_q),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_data <= acc_from_x_q ? x_data : m_data;
    acc_parity <= acc_from_x_q ? x_parity : m_parity;
    acc_poison <= acc_from_x_q ? x_poison : m_poison;
  end

  // one output register per lane, a compress's rows on any of them at once
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        out_valid[k] <= pack_valid_q ? lane_emit[k] | lane_fill[k] : valid1_q & (group1_q[0] == 1'(k / 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      out_row[k] <= pack_valid_q ? lane_row[k] : group1_q[4:1];
    end
    for (int p = 0; p < 2; p++) begin
      out_vd[p] <= vd_q;
      for (int h = 0; h < 2; h++) begin
        if (pack_valid_q && lane_fill[2*p+h]) begin
          out_data[p][16*h +: 16] <= '0;
          out_parity[p][16*h +: 16] <= '0;
          out_poison[p][16*h +: 16] <= {16{any_bad}};
        end else if (!pack_valid_q || pair_open[p]) begin
          out_data[p][16*h +: 16] <= o1_data[16*h +: 16];
          out_parity[p][16*h +: 16] <= o1_parity[16*h +: 16];
          out_poison[p][16*h +: 16] <= o1_poison[16*h +: 16];
        end else begin
          out_data[p][16*h +: 16] <= o2_data[16*h +: 16];
          out_parity[p][16*h +: 16] <= o2_parity[16*h +: 16];
          out_poison[p][16*h +: 16] <= o2_poison[16*h +: 16];
        end
      end
    end
  end

endmodule
