module xbar_miter
  import vrf_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  beat_t                  issued,
  input  logic [3:0]             up_valid,
  input  logic [3:0][127:0]      up_data,
  input  logic [3:0][15:0]       up_parity,
  input  logic                   load_pre_valid,
  input  logic [4:0]             load_pre_group,
  input  logic [5:0]             load_pre_vd,
  input  logic [31:0][7:0]       load_data,
  input  logic [31:0]            load_parity
);

  typedef struct packed {
    logic                  store_push;
    logic [31:0][7:0]      store_data;
    logic [31:0]           store_parity;
    logic [3:0]            out_valid;
    logic [3:0][3:0]       out_row;
    logic [1:0][5:0]       out_vd;
    logic [1:0][31:0][7:0] out_data;
    logic [1:0][31:0]      out_parity;
    logic [1:0][31:0]      out_poison;
    logic                  compress_end;
  } outputs_t;

  outputs_t real_out, mutant_out;

  vrf_spine_xbar u_real (
    .clk, .srst_n, .scan_en, .issued, .up_valid, .up_data, .up_parity,
    .load_pre_valid, .load_pre_group, .load_pre_vd, .load_data, .load_parity,
    .store_push   (real_out.store_push),
    .store_data   (real_out.store_data),
    .store_parity (real_out.store_parity),
    .out_valid    (real_out.out_valid),
    .out_row      (real_out.out_row),
    .out_vd       (real_out.out_vd),
    .out_data     (real_out.out_data),
    .out_parity   (real_out.out_parity),
    .out_poison   (real_out.out_poison),
    .compress_end (real_out.compress_end)
  );

  vrf_spine_xbar_mutant u_mutant (
    .clk, .srst_n, .scan_en, .issued, .up_valid, .up_data, .up_parity,
    .load_pre_valid, .load_pre_group, .load_pre_vd, .load_data, .load_parity,
    .store_push   (mutant_out.store_push),
    .store_data   (mutant_out.store_data),
    .store_parity (mutant_out.store_parity),
    .out_valid    (mutant_out.out_valid),
    .out_row      (mutant_out.out_row),
    .out_vd       (mutant_out.out_vd),
    .out_data     (mutant_out.out_data),
    .out_parity   (mutant_out.out_parity),
    .out_poison   (mutant_out.out_poison),
    .compress_end (mutant_out.compress_end)
  );

  // functional mode: scan_en high loads every gated register
  always_comb begin
    assume (!scan_en);
  end

  // A load group reaches the output stage 4 cycles after its transfer, and the next
  // slot starts 3 cycles after the load's last transfer, so the stage never holds a
  // load group and a beat of another command at once.
  always_comb begin
    assume (!(load_pre_valid && u_real.beat[5].valid));
  end

  // The top takes a down-bus row only with its lane's out_valid, so the rest of each
  // row is compared only then. Lane 2p+h carries bytes 16h to 16h+15 of pair p. Data
  // and parity lie outside the fan-out of rot_valid, which prove.py checks, and are
  // left out of the comparison.
  always_comb begin
    assert (real_out.out_valid == mutant_out.out_valid);
    assert (real_out.store_push == mutant_out.store_push);
    assert (real_out.compress_end == mutant_out.compress_end);
    for (int k = 0; k < 4; k++) begin
      if (real_out.out_valid[k]) begin
        assert (real_out.out_row[k] == mutant_out.out_row[k]);
        assert (real_out.out_vd[k / 2] == mutant_out.out_vd[k / 2]);
        assert (real_out.out_poison[k / 2][16 * (k % 2) +: 16] == mutant_out.out_poison[k / 2][16 * (k % 2) +: 16]);
      end
    end
  end

  // Invariants for the induction. The copies differ only in poison_q, acc_poison and
  // the out_poison they drive. poison_q differs only outside the window of bytes that
  // the group places (from merge_q up to fill_from_q, modulo 32), and acc_poison only at
  // or above the carry that the next group merges. The lanes' row decisions take the same
  // carry and fill as the crossbar, so a packed row reads poison_q only inside the window.
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
  end

  function automatic logic placed(logic [4:0] position, logic [4:0] from, logic [5:0] to);
    return {1'b0, 5'(position - from)} < 6'(to - 6'(from));
  endfunction

  always_comb begin
    assert (u_real.acc_from_x_q == u_mutant.acc_from_x_q);
    assert (u_real.acc_write_q == u_mutant.acc_write_q);
    assert (u_real.any_bad_q == u_mutant.any_bad_q);
    assert (u_real.bad1_q == u_mutant.bad1_q);
    assert (u_real.bad3_q == u_mutant.bad3_q);
    assert (u_real.beat == u_mutant.beat);
    assert (u_real.buffer_bad == u_mutant.buffer_bad);
    assert (u_real.buffer_total == u_mutant.buffer_total);
    assert (u_real.carry_q == u_mutant.carry_q);
    assert (u_real.count3_q == u_mutant.count3_q);
    assert (u_real.count4_q == u_mutant.count4_q);
    assert (u_real.done_q == u_mutant.done_q);
    assert (u_real.earlier_bad_q == u_mutant.earlier_bad_q);
    assert (u_real.end_q == u_mutant.end_q);
    assert (u_real.fill_count_q == u_mutant.fill_count_q);
    assert (u_real.fill_from_q == u_mutant.fill_from_q);
    assert (u_real.fill_tail_q == u_mutant.fill_tail_q);
    assert (u_real.group1_q == u_mutant.group1_q);
    assert (u_real.mask1_q == u_mutant.mask1_q);
    assert (u_real.mask3_q == u_mutant.mask3_q);
    assert (u_real.mask_index_q == u_mutant.mask_index_q);
    assert (u_real.merge_q == u_mutant.merge_q);
    assert (u_real.pack_buffer_q == u_mutant.pack_buffer_q);
    assert (u_real.pack_carry_q == u_mutant.pack_carry_q);
    assert (u_real.pack_count_q == u_mutant.pack_count_q);
    assert (u_real.pack_done_q == u_mutant.pack_done_q);
    assert (u_real.pack_eew_q == u_mutant.pack_eew_q);
    assert (u_real.pack_fill_q == u_mutant.pack_fill_q);
    assert (u_real.pack_first_q == u_mutant.pack_first_q);
    assert (u_real.pack_last_q == u_mutant.pack_last_q);
    assert (u_real.pack_valid_q == u_mutant.pack_valid_q);
    assert (u_real.packed4_bad == u_mutant.packed4_bad);
    assert (u_real.packed4_index == u_mutant.packed4_index);
    assert (u_real.packed4_valid == u_mutant.packed4_valid);
    assert (u_real.row_arrive_q == u_mutant.row_arrive_q);
    assert (u_real.row_bad_q == u_mutant.row_bad_q);
    assert (u_real.row_buffer_q == u_mutant.row_buffer_q);
    assert (u_real.row_count_q == u_mutant.row_count_q);
    assert (u_real.row_first_q == u_mutant.row_first_q);
    assert (u_real.shift3_q == u_mutant.shift3_q);
    assert (u_real.total_q == u_mutant.total_q);
    assert (u_real.up_data_q == u_mutant.up_data_q);
    assert (u_real.up_parity_q == u_mutant.up_parity_q);
    assert (u_real.valid1_q == u_mutant.valid1_q);
    assert (u_real.vd_q == u_mutant.vd_q);
    assert (u_real.zeros1_q == u_mutant.zeros1_q);
    assert (u_real.g_buffer[0].g_row[0].row_q == u_mutant.g_buffer[0].g_row[0].row_q);
    assert (u_real.g_buffer[0].g_row[0].bad_q == u_mutant.g_buffer[0].g_row[0].bad_q);
    assert (u_real.g_buffer[0].g_row[1].row_q == u_mutant.g_buffer[0].g_row[1].row_q);
    assert (u_real.g_buffer[0].g_row[1].bad_q == u_mutant.g_buffer[0].g_row[1].bad_q);
    assert (u_real.g_buffer[0].g_row[2].row_q == u_mutant.g_buffer[0].g_row[2].row_q);
    assert (u_real.g_buffer[0].g_row[2].bad_q == u_mutant.g_buffer[0].g_row[2].bad_q);
    assert (u_real.g_buffer[0].g_row[3].row_q == u_mutant.g_buffer[0].g_row[3].row_q);
    assert (u_real.g_buffer[0].g_row[3].bad_q == u_mutant.g_buffer[0].g_row[3].bad_q);
    assert (u_real.g_buffer[0].g_row[4].row_q == u_mutant.g_buffer[0].g_row[4].row_q);
    assert (u_real.g_buffer[0].g_row[4].bad_q == u_mutant.g_buffer[0].g_row[4].bad_q);
    assert (u_real.g_buffer[0].g_row[5].row_q == u_mutant.g_buffer[0].g_row[5].row_q);
    assert (u_real.g_buffer[0].g_row[5].bad_q == u_mutant.g_buffer[0].g_row[5].bad_q);
    assert (u_real.g_buffer[0].g_row[6].row_q == u_mutant.g_buffer[0].g_row[6].row_q);
    assert (u_real.g_buffer[0].g_row[6].bad_q == u_mutant.g_buffer[0].g_row[6].bad_q);
    assert (u_real.g_buffer[0].g_row[7].row_q == u_mutant.g_buffer[0].g_row[7].row_q);
    assert (u_real.g_buffer[0].g_row[7].bad_q == u_mutant.g_buffer[0].g_row[7].bad_q);
    assert (u_real.g_buffer[1].g_row[0].row_q == u_mutant.g_buffer[1].g_row[0].row_q);
    assert (u_real.g_buffer[1].g_row[0].bad_q == u_mutant.g_buffer[1].g_row[0].bad_q);
    assert (u_real.g_buffer[1].g_row[1].row_q == u_mutant.g_buffer[1].g_row[1].row_q);
    assert (u_real.g_buffer[1].g_row[1].bad_q == u_mutant.g_buffer[1].g_row[1].bad_q);
    assert (u_real.g_buffer[1].g_row[2].row_q == u_mutant.g_buffer[1].g_row[2].row_q);
    assert (u_real.g_buffer[1].g_row[2].bad_q == u_mutant.g_buffer[1].g_row[2].bad_q);
    assert (u_real.g_buffer[1].g_row[3].row_q == u_mutant.g_buffer[1].g_row[3].row_q);
    assert (u_real.g_buffer[1].g_row[3].bad_q == u_mutant.g_buffer[1].g_row[3].bad_q);
    assert (u_real.g_buffer[1].g_row[4].row_q == u_mutant.g_buffer[1].g_row[4].row_q);
    assert (u_real.g_buffer[1].g_row[4].bad_q == u_mutant.g_buffer[1].g_row[4].bad_q);
    assert (u_real.g_buffer[1].g_row[5].row_q == u_mutant.g_buffer[1].g_row[5].row_q);
    assert (u_real.g_buffer[1].g_row[5].bad_q == u_mutant.g_buffer[1].g_row[5].bad_q);
    assert (u_real.g_buffer[1].g_row[6].row_q == u_mutant.g_buffer[1].g_row[6].row_q);
    assert (u_real.g_buffer[1].g_row[6].bad_q == u_mutant.g_buffer[1].g_row[6].bad_q);
    assert (u_real.g_buffer[1].g_row[7].row_q == u_mutant.g_buffer[1].g_row[7].row_q);
    assert (u_real.g_buffer[1].g_row[7].bad_q == u_mutant.g_buffer[1].g_row[7].bad_q);
    assert (u_real.u_acc_gate.u_icg.enable_latched == u_mutant.u_acc_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[0].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[0].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[1].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[1].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[2].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[2].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[3].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[3].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[4].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[4].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[5].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[5].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[6].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[6].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[0].g_row[7].u_gate.u_icg.enable_latched == u_mutant.g_buffer[0].g_row[7].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[0].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[0].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[1].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[1].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[2].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[2].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[3].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[3].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[4].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[4].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[5].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[5].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[6].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[6].u_gate.u_icg.enable_latched);
    assert (u_real.g_buffer[1].g_row[7].u_gate.u_icg.enable_latched == u_mutant.g_buffer[1].g_row[7].u_gate.u_icg.enable_latched);
    if (u_real.beat[2].valid) assert (edges >= 3'd1);
    if (u_real.beat[3].valid) assert (edges >= 3'd2);
    if (u_real.beat[4].valid) assert (edges >= 3'd3);
    if (u_real.beat[5].valid) assert (edges >= 3'd4);
    if (edges >= 3'd1) begin
      for (int b = 0; b < 4; b++) begin
        automatic logic [3:0] zeros = '0;
        for (int i = 0; i < 8; i++) zeros += 4'(~u_real.mask1_q[8*b+i]);
        assert (u_real.zeros1_q[b] == zeros);
      end
    end
    if (edges >= 3'd2) begin
      automatic logic [5:0] ones = '0;
      for (int i = 0; i < 32; i++) begin
        assert (u_real.shift3_q[i] == 5'(6'(i) - ones));
        ones += 6'(u_real.mask3_q[i]);
      end
      assert (u_real.count3_q == ones);
    end
    if (edges >= 3'd3) begin
      assert (u_real.count4_q <= 6'd32);
      for (int i = 0; i < 32; i++) begin
        assert (u_real.packed4_valid[i] == (6'(i) < u_real.count4_q));
      end
    end
    assert (u_real.pack_valid_q == u_real.acc_write_q);
    assert (u_real.pack_fill_q == u_real.fill_from_q);
    if (u_real.acc_write_q) begin
      assert (u_real.pack_carry_q == u_real.merge_q && u_real.fill_tail_q && !u_real.valid1_q);
      assert (u_real.carry_q == u_real.fill_from_q[4:0]);
      assert (u_real.acc_from_x_q == u_real.fill_from_q[5]);
      assert (u_real.fill_from_q >= 6'(u_real.merge_q) && u_real.fill_from_q - 6'(u_real.merge_q) <= 6'd32);
    end else if (u_real.valid1_q) begin
      assert (u_real.merge_q == '0 && !u_real.fill_tail_q);
      assert (u_real.poison_q == u_mutant.poison_q);
    end
    for (int j = 0; j < 32; j++) begin
      if (u_real.poison_q[j] != u_mutant.poison_q[j]) begin
        assert (!placed(5'(j), u_real.merge_q, u_real.fill_from_q));
      end
      if (u_real.acc_poison[j] != u_mutant.acc_poison[j]) begin
        assert (5'(j) >= (u_real.acc_write_q ? u_real.merge_q : u_real.carry_q));
      end
    end
  end

endmodule
