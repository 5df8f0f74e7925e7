module vrf_top
  import vrf_top_pkg::*;
(
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,

  input  logic           issue_valid,
  output logic           issue_ready,
  input  logic [63:0]    issue_cmd,

  input  logic           load_valid,
  output logic           load_ready,
  input  logic [255:0]   load_data,
  input  logic [31:0]    load_parity,
  output logic           store_valid,
  input  logic           store_ready,
  output logic [255:0]   store_data,
  output logic [31:0]    store_parity,

  input  logic [7:0]     ring_in,
  input  logic           ring_in_frame,
  output logic [7:0]     ring_out,
  output logic           ring_out_frame,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [111:0]   scan_in,
  output logic [111:0]   scan_out,

  output logic           lane0_op0_valid,
  output logic [127:0]   lane0_op0_data,
  output logic [15:0]    lane0_op0_parity,
  output logic           lane0_op1_valid,
  output logic [127:0]   lane0_op1_data,
  output logic [15:0]    lane0_op1_parity,
  output logic           lane0_op2_valid,
  output logic [127:0]   lane0_op2_data,
  output logic [15:0]    lane0_op2_parity,
  output logic [3:0]     lane0_op_tag,
  output logic [3:0]     lane0_op_row,
  input  logic           lane0_op_ready,
  input  logic           lane0_wb_valid,
  output logic           lane0_wb_ready,
  input  logic [5:0]     lane0_wb_reg,
  input  logic [3:0]     lane0_wb_row,
  input  logic [127:0]   lane0_wb_data,
  input  logic [15:0]    lane0_wb_parity,

  output logic           lane1_op0_valid,
  output logic [127:0]   lane1_op0_data,
  output logic [15:0]    lane1_op0_parity,
  output logic           lane1_op1_valid,
  output logic [127:0]   lane1_op1_data,
  output logic [15:0]    lane1_op1_parity,
  output logic           lane1_op2_valid,
  output logic [127:0]   lane1_op2_data,
  output logic [15:0]    lane1_op2_parity,
  output logic [3:0]     lane1_op_tag,
  output logic [3:0]     lane1_op_row,
  input  logic           lane1_op_ready,
  input  logic           lane1_wb_valid,
  output logic           lane1_wb_ready,
  input  logic [5:0]     lane1_wb_reg,
  input  logic [3:0]     lane1_wb_row,
  input  logic [127:0]   lane1_wb_data,
  input  logic [15:0]    lane1_wb_parity,

  output logic           lane2_op0_valid,
  output logic [127:0]   lane2_op0_data,
  output logic [15:0]    lane2_op0_parity,
  output logic           lane2_op1_valid,
  output logic [127:0]   lane2_op1_data,
  output logic [15:0]    lane2_op1_parity,
  output logic           lane2_op2_valid,
  output logic [127:0]   lane2_op2_data,
  output logic [15:0]    lane2_op2_parity,
  output logic [3:0]     lane2_op_tag,
  output logic [3:0]     lane2_op_row,
  input  logic           lane2_op_ready,
  input  logic           lane2_wb_valid,
  output logic           lane2_wb_ready,
  input  logic [5:0]     lane2_wb_reg,
  input  logic [3:0]     lane2_wb_row,
  input  logic [127:0]   lane2_wb_data,
  input  logic [15:0]    lane2_wb_parity,

  output logic           lane3_op0_valid,
  output logic [127:0]   lane3_op0_data,
  output logic [15:0]    lane3_op0_parity,
  output logic           lane3_op1_valid,
  output logic [127:0]   lane3_op1_data,
  output logic [15:0]    lane3_op1_parity,
  output logic           lane3_op2_valid,
  output logic [127:0]   lane3_op2_data,
  output logic [15:0]    lane3_op2_parity,
  output logic [3:0]     lane3_op_tag,
  output logic [3:0]     lane3_op_row,
  input  logic           lane3_op_ready,
  input  logic           lane3_wb_valid,
  output logic           lane3_wb_ready,
  input  logic [5:0]     lane3_wb_reg,
  input  logic [3:0]     lane3_wb_row,
  input  logic [127:0]   lane3_wb_data,
  input  logic [15:0]    lane3_wb_parity
);

  logic                   core_gate;
  logic                   core_srst_n;
  logic                   core_srst_q;
  logic                   core_open;
  logic                   memory_gate;
  logic                   issue_srst_q;
  logic                   memory_srst_q;
  logic                   issue_open;
  logic                   memory_open;
  logic                   ring_gate;
  logic                   ring_srst_n;
  logic                   ring_srst_q;

  logic                   opreq_valid;
  logic [2:0]             opreq_src_en;
  logic [5:0]             opreq_src0;
  logic [5:0]             opreq_src1;
  logic [5:0]             opreq_src2;
  logic [3:0]             opreq_tag;
  logic [3:0]             opreq_credit;
  logic [3:0]             opreq_done;
  logic [3:0]             upreq_valid;
  logic [3:0][5:0]        upreq_reg;
  logic [3:0][3:0]        upreq_row;
  logic [3:0]             up_valid;
  logic [3:0][127:0]      up_data;
  logic [3:0][15:0]       up_parity;
  logic [3:0]             down_valid;
  logic [3:0][5:0]        down_reg;
  logic [3:0][3:0]        down_row;
  logic [3:0][127:0]      down_data;
  logic [3:0][15:0]       down_parity;
  logic [3:0][27:0]       down_check;
  logic [3:0]             wr_done;
  logic [3:0]             wb_done;
  logic [3:0][5:0]        wb_done_reg;

  logic                   perm_go;
  logic                   perm_room;
  logic [3:0]             head_op;
  logic [5:0]             head_vd;
  logic [5:0]             head_vs1;
  logic [5:0]             head_vs2;
  logic [1:0]             head_eew;
  logic [9:0]             head_amount;
  logic [SEQ_READS-1:0]   seq_read_valid;
  logic [SEQ_READS-1:0][5:0] seq_read_reg;
  beat_t                  beat;
  logic                   illegal_seen;

  logic                   load_ready_q;
  logic                   load_take;
  logic [4:0]             load_group;
  logic [5:0]             load_vd;
  logic                   load_pre_valid;
  logic [4:0]             load_pre_group;
  logic [5:0]             load_pre_vd;
  logic [255:0]           load_out_data;
  logic [31:0]            load_out_parity;
  logic                   store_push;
  logic [255:0]           store_push_data;
  logic [31:0]            store_push_parity;
  logic                   store_pop;

  logic [3:0]             out_valid;
  logic                   compress_end;
  logic [3:0][3:0]        out_row;
  logic [1:0][5:0]        out_vd;
  logic [1:0][255:0]      out_data;
  logic [1:0][31:0]       out_parity;
  logic [1:0][31:0]       out_poison;
  logic [1:0][3:0]        poisoned;
  logic [4:0]             illegal_add;
  logic [4:0]             poisoned_add;

  logic [7:0]             ring_in_q;
  logic                   ring_in_frame_q;
  logic [7:0]             top_ring;
  logic                   top_ring_frame;
  logic [3:0][7:0]        lane_ring;
  logic [3:0]             lane_ring_frame;
  logic [7:0]             ring_out_q;
  logic                   ring_out_frame_q;
  logic                   ring_control;
  logic                   ring_control_write;
  logic                   unused;

  // resets: a gate with asynchronous assertion and the internal reset
  vrf_sync #(.WIDTH(1)) u_core_gate (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_gate)
  );

  // The load and store outputs have their own gate at the south edge, and
  // the ready and valid outputs take no term of the internal reset, whose
  // fan-out is too slow for them. Their registers are cleared while it is
  // low, so the gates alone still close them.
  vrf_sync #(.WIDTH(1)) u_memory_gate (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (memory_gate)
  );

  vrf_sync #(.WIDTH(1)) u_core_reset (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (core_rst_n),
    .q       (core_srst_n)
  );

  vrf_sync #(.WIDTH(1)) u_ring_gate (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (1'b1),
    .q       (ring_gate)
  );

  vrf_sync #(.WIDTH(1)) u_ring_reset (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (ring_rst_n),
    .q       (ring_srst_n)
  );

  // The lanes register the internal resets once more, so the spine does the
  // same and every part of the block leaves reset on one edge.
  always_ff @(posedge core_clk) begin
    core_srst_q <= core_srst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_srst_q <= ring_srst_n;
  end

  assign core_open = core_gate & core_srst_q;

  // The ready and valid gates also take private copies of the internal
  // reset, so that a pulse shorter than the synchronizers' delay, which the
  // gates let through, still keeps every port closed on the edge where the
  // internal reset acts.
  always_ff @(posedge core_clk) begin
    issue_srst_q <= core_srst_n;
    memory_srst_q <= core_srst_n;
  end

  assign issue_open = core_gate & issue_srst_q;
  assign memory_open = memory_gate & memory_srst_q;

  // scan chains are stitched after synthesis
  assign scan_out[111:80] = '0;

  assign unused = ^{issue_cmd[63:48], scan_in[111:80], ring_control, ring_control_write};

  // command issue and hazards
  vrf_issue u_issue (
    .clk            (core_clk),
    .srst_n         (core_srst_q),
    .port_open      (issue_open),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_cmd      (issue_cmd[47:0]),
    .perm_go        (perm_go),
    .head_op        (head_op),
    .head_vd        (head_vd),
    .head_vs1       (head_vs1),
    .head_vs2       (head_vs2),
    .head_eew       (head_eew),
    .head_amount    (head_amount),
    .perm_room      (perm_room),
    .seq_read_valid (seq_read_valid),
    .seq_read_reg   (seq_read_reg),
    .opreq_valid    (opreq_valid),
    .opreq_src_en   (opreq_src_en),
    .opreq_src0     (opreq_src0),
    .opreq_src1     (opreq_src1),
    .opreq_src2     (opreq_src2),
    .opreq_tag      (opreq_tag),
    .opreq_credit   (opreq_credit),
    .opreq_done     (opreq_done),
    .wr_done        (wr_done),
    .compress_end   (compress_end),
    .wb_done        (wb_done),
    .wb_done_reg    (wb_done_reg),
    .illegal_seen   (illegal_seen)
  );

  // permute, load and store sequencing
  vrf_sequencer u_sequencer (
    .clk            (core_clk),
    .srst_n         (core_srst_q),
    .port_open      (core_open),
    .perm_go        (perm_go),
    .head_op        (head_op),
    .head_vd        (head_vd),
    .head_vs1       (head_vs1),
    .head_vs2       (head_vs2),
    .head_eew       (head_eew),
    .head_amount    (head_amount),
    .perm_room      (perm_room),
    .seq_read_valid (seq_read_valid),
    .seq_read_reg   (seq_read_reg),
    .upreq_valid    (upreq_valid),
    .upreq_reg      (upreq_reg),
    .upreq_row      (upreq_row),
    .beat           (beat),
    .load_valid     (load_valid),
    .load_ready     (load_ready_q),
    .load_take      (load_take),
    .load_group     (load_group),
    .load_vd        (load_vd),
    .store_pop      (store_pop)
  );

  assign load_ready = load_ready_q & memory_open;

  vrf_spine_xbar u_xbar (
    .clk            (core_clk),
    .srst_n         (core_srst_q),
    .scan_en        (scan_en),
    .issued         (beat),
    .up_valid       (up_valid),
    .up_data        (up_data),
    .up_parity      (up_parity),
    .load_pre_valid (load_pre_valid),
    .load_pre_group (load_pre_group),
    .load_pre_vd    (load_pre_vd),
    .load_data      (load_out_data),
    .load_parity    (load_out_parity),
    .store_push     (store_push),
    .store_data     (store_push_data),
    .store_parity   (store_push_parity),
    .out_valid      (out_valid),
    .out_row        (out_row),
    .out_vd         (out_vd),
    .out_data       (out_data),
    .out_parity     (out_parity),
    .out_poison     (out_poison),
    .compress_end   (compress_end)
  );

  // check bits and the down bus, one generator per lane pair
  for (genvar p = 0; p < 2; p++) begin : g_check
    vrf_check_gen u_check_gen (
      .clk         (core_clk),
      .srst_n      (core_srst_q),
      .in_valid    (out_valid[2*p +: 2]),
      .in_row      (out_row[2*p +: 2]),
      .in_vd       (out_vd[p]),
      .in_data     (out_data[p]),
      .in_parity   (out_parity[p]),
      .in_poison   (out_poison[p]),
      .down_valid  (down_valid[2*p +: 2]),
      .down_reg    (down_reg[2*p +: 2]),
      .down_row    (down_row[2*p +: 2]),
      .down_data   (down_data[2*p +: 2]),
      .down_parity (down_parity[2*p +: 2]),
      .down_check  (down_check[2*p +: 2]),
      .poisoned    (poisoned[p])
    );
  end

  // load and store registers at the south edge
  vrf_lsu_port u_lsu_port (
    .clk               (core_clk),
    .srst_n            (core_srst_q),
    .scan_en           (scan_en),
    .port_open         (core_open),
    .port_gate         (memory_open),
    .load_take         (load_take),
    .load_group        (load_group),
    .load_vd           (load_vd),
    .load_data         (load_data),
    .load_parity       (load_parity),
    .load_pre_valid    (load_pre_valid),
    .load_pre_group    (load_pre_group),
    .load_pre_vd       (load_pre_vd),
    .load_out_data     (load_out_data),
    .load_out_parity   (load_out_parity),
    .store_push        (store_push),
    .store_push_data   (store_push_data),
    .store_push_parity (store_push_parity),
    .store_ready       (store_ready),
    .store_valid       (store_valid),
    .store_data        (store_data),
    .store_parity      (store_parity),
    .store_pop         (store_pop)
  );

  // error counts for the ring
  always_ff @(posedge core_clk) begin
    if (!core_srst_q) begin
      illegal_add <= '0;
      poisoned_add <= '0;
    end else begin
      illegal_add <= 5'(illegal_seen);
      poisoned_add <= 5'(poisoned[0]) + 5'(poisoned[1]);
    end
  end

  // ring: input register, the top's node, lanes 0, 1, 3 and 2, output register
  always_ff @(posedge ring_clk) begin
    if (!ring_srst_q) begin
      ring_in_q <= '0;
      ring_in_frame_q <= 1'b0;
      ring_out_q <= '0;
      ring_out_frame_q <= 1'b0;
    end else begin
      ring_in_q <= ring_in;
      ring_in_frame_q <= ring_in_frame;
      ring_out_q <= lane_ring[2];
      ring_out_frame_q <= lane_ring_frame[2];
    end
  end

  assign ring_out = ring_out_q;
  assign ring_out_frame = ring_out_frame_q & ring_gate & ring_srst_q;

  vrf_ring_node #(
    .NODE_ID  (32'd2),
    .COUNTERS (2),
    .STATUS   (0),
    .CONTROLS (0)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_srst_n    (ring_srst_q),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_srst_n    (core_srst_q),
    .ring_in        (ring_in_q),
    .ring_in_frame  (ring_in_frame_q),
    .ring_out       (top_ring),
    .ring_out_frame (top_ring_frame),
    .count_add      ({poisoned_add, illegal_add}),
    .status         (1'b0),
    .control        (ring_control),
    .control_write  (ring_control_write)
  );

  // lanes
  vrf_lane u_lane0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_srst_n    (core_srst_n),
    .ring_srst_n    (ring_srst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:0]),
    .scan_out       (scan_out[19:0]),
    .op0_valid      (lane0_op0_valid),
    .op0_data       (lane0_op0_data),
    .op0_parity     (lane0_op0_parity),
    .op1_valid      (lane0_op1_valid),
    .op1_data       (lane0_op1_data),
    .op1_parity     (lane0_op1_parity),
    .op2_valid      (lane0_op2_valid),
    .op2_data       (lane0_op2_data),
    .op2_parity     (lane0_op2_parity),
    .op_tag         (lane0_op_tag),
    .op_row         (lane0_op_row),
    .op_ready       (lane0_op_ready),
    .wb_valid       (lane0_wb_valid),
    .wb_ready       (lane0_wb_ready),
    .wb_reg         (lane0_wb_reg),
    .wb_row         (lane0_wb_row),
    .wb_data        (lane0_wb_data),
    .wb_parity      (lane0_wb_parity),
    .opreq_valid    (opreq_valid),
    .opreq_src_en   (opreq_src_en),
    .opreq_src0     (opreq_src0),
    .opreq_src1     (opreq_src1),
    .opreq_src2     (opreq_src2),
    .opreq_tag      (opreq_tag),
    .opreq_credit   (opreq_credit[0]),
    .opreq_done     (opreq_done[0]),
    .upreq_valid    (upreq_valid[0]),
    .upreq_reg      (upreq_reg[0]),
    .upreq_row      (upreq_row[0]),
    .up_valid       (up_valid[0]),
    .up_data        (up_data[0]),
    .up_parity      (up_parity[0]),
    .down_valid     (down_valid[0]),
    .down_reg       (down_reg[0]),
    .down_row       (down_row[0]),
    .down_data      (down_data[0]),
    .down_parity    (down_parity[0]),
    .down_check     (down_check[0]),
    .wr_done        (wr_done[0]),
    .wb_done        (wb_done[0]),
    .wb_done_reg    (wb_done_reg[0]),
    .ring_in        (top_ring),
    .ring_in_frame  (top_ring_frame),
    .ring_out       (lane_ring[0]),
    .ring_out_frame (lane_ring_frame[0])
  );

  vrf_lane u_lane1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_srst_n    (core_srst_n),
    .ring_srst_n    (ring_srst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:20]),
    .scan_out       (scan_out[39:20]),
    .op0_valid      (lane1_op0_valid),
    .op0_data       (lane1_op0_data),
    .op0_parity     (lane1_op0_parity),
    .op1_valid      (lane1_op1_valid),
    .op1_data       (lane1_op1_data),
    .op1_parity     (lane1_op1_parity),
    .op2_valid      (lane1_op2_valid),
    .op2_data       (lane1_op2_data),
    .op2_parity     (lane1_op2_parity),
    .op_tag         (lane1_op_tag),
    .op_row         (lane1_op_row),
    .op_ready       (lane1_op_ready),
    .wb_valid       (lane1_wb_valid),
    .wb_ready       (lane1_wb_ready),
    .wb_reg         (lane1_wb_reg),
    .wb_row         (lane1_wb_row),
    .wb_data        (lane1_wb_data),
    .wb_parity      (lane1_wb_parity),
    .opreq_valid    (opreq_valid),
    .opreq_src_en   (opreq_src_en),
    .opreq_src0     (opreq_src0),
    .opreq_src1     (opreq_src1),
    .opreq_src2     (opreq_src2),
    .opreq_tag      (opreq_tag),
    .opreq_credit   (opreq_credit[1]),
    .opreq_done     (opreq_done[1]),
    .upreq_valid    (upreq_valid[1]),
    .upreq_reg      (upreq_reg[1]),
    .upreq_row      (upreq_row[1]),
    .up_valid       (up_valid[1]),
    .up_data        (up_data[1]),
    .up_parity      (up_parity[1]),
    .down_valid     (down_valid[1]),
    .down_reg       (down_reg[1]),
    .down_row       (down_row[1]),
    .down_data      (down_data[1]),
    .down_parity    (down_parity[1]),
    .down_check     (down_check[1]),
    .wr_done        (wr_done[1]),
    .wb_done        (wb_done[1]),
    .wb_done_reg    (wb_done_reg[1]),
    .ring_in        (lane_ring[0]),
    .ring_in_frame  (lane_ring_frame[0]),
    .ring_out       (lane_ring[1]),
    .ring_out_frame (lane_ring_frame[1])
  );

  vrf_lane u_lane2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_srst_n    (core_srst_n),
    .ring_srst_n    (ring_srst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[59:40]),
    .scan_out       (scan_out[59:40]),
    .op0_valid      (lane2_op0_valid),
    .op0_data       (lane2_op0_data),
    .op0_parity     (lane2_op0_parity),
    .op1_valid      (lane2_op1_valid),
    .op1_data       (lane2_op1_data),
    .op1_parity     (lane2_op1_parity),
    .op2_valid      (lane2_op2_valid),
    .op2_data       (lane2_op2_data),
    .op2_parity     (lane2_op2_parity),
    .op_tag         (lane2_op_tag),
    .op_row         (lane2_op_row),
    .op_ready       (lane2_op_ready),
    .wb_valid       (lane2_wb_valid),
    .wb_ready       (lane2_wb_ready),
    .wb_reg         (lane2_wb_reg),
    .wb_row         (lane2_wb_row),
    .wb_data        (lane2_wb_data),
    .wb_parity      (lane2_wb_parity),
    .opreq_valid    (opreq_valid),
    .opreq_src_en   (opreq_src_en),
    .opreq_src0     (opreq_src0),
    .opreq_src1     (opreq_src1),
    .opreq_src2     (opreq_src2),
    .opreq_tag      (opreq_tag),
    .opreq_credit   (opreq_credit[2]),
    .opreq_done     (opreq_done[2]),
    .upreq_valid    (upreq_valid[2]),
    .upreq_reg      (upreq_reg[2]),
    .upreq_row      (upreq_row[2]),
    .up_valid       (up_valid[2]),
    .up_data        (up_data[2]),
    .up_parity      (up_parity[2]),
    .down_valid     (down_valid[2]),
    .down_reg       (down_reg[2]),
    .down_row       (down_row[2]),
    .down_data      (down_data[2]),
    .down_parity    (down_parity[2]),
    .down_check     (down_check[2]),
    .wr_done        (wr_done[2]),
    .wb_done        (wb_done[2]),
    .wb_done_reg    (wb_done_reg[2]),
    .ring_in        (lane_ring[3]),
    .ring_in_frame  (lane_ring_frame[3]),
    .ring_out       (lane_ring[2]),
    .ring_out_frame (lane_ring_frame[2])
  );

  vrf_lane u_lane3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_srst_n    (core_srst_n),
    .ring_srst_n    (ring_srst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[79:60]),
    .scan_out       (scan_out[79:60]),
    .op0_valid      (lane3_op0_valid),
    .op0_data       (lane3_op0_data),
    .op0_parity     (lane3_op0_parity),
    .op1_valid      (lane3_op1_valid),
    .op1_data       (lane3_op1_data),
    .op1_parity     (lane3_op1_parity),
    .op2_valid      (lane3_op2_valid),
    .op2_data       (lane3_op2_data),
    .op2_parity     (lane3_op2_parity),
    .op_tag         (lane3_op_tag),
    .op_row         (lane3_op_row),
    .op_ready       (lane3_op_ready),
    .wb_valid       (lane3_wb_valid),
    .wb_ready       (lane3_wb_ready),
    .wb_reg         (lane3_wb_reg),
    .wb_row         (lane3_wb_row),
    .wb_data        (lane3_wb_data),
    .wb_parity      (lane3_wb_parity),
    .opreq_valid    (opreq_valid),
    .opreq_src_en   (opreq_src_en),
    .opreq_src0     (opreq_src0),
    .opreq_src1     (opreq_src1),
    .opreq_src2     (opreq_src2),
    .opreq_tag      (opreq_tag),
    .opreq_credit   (opreq_credit[3]),
    .opreq_done     (opreq_done[3]),
    .upreq_valid    (upreq_valid[3]),
    .upreq_reg      (upreq_reg[3]),
    .upreq_row      (upreq_row[3]),
    .up_valid       (up_valid[3]),
    .up_data        (up_data[3]),
    .up_parity      (up_parity[3]),
    .down_valid     (down_valid[3]),
    .down_reg       (down_reg[3]),
    .down_row       (down_row[3]),
    .down_data      (down_data[3]),
    .down_parity    (down_parity[3]),
    .down_check     (down_check[3]),
    .wr_done        (wr_done[3]),
    .wb_done        (wb_done[3]),
    .wb_done_reg    (wb_done_reg[3]),
    .ring_in        (lane_ring[1]),
    .ring_in_frame  (lane_ring_frame[1]),
    .ring_out       (lane_ring[3]),
    .ring_out_frame (lane_ring_frame[3])
  );

endmodule
