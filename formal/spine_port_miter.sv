`ifndef WATCH_BIT
`define WATCH_BIT 0
`endif

module spine_port_miter (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         upreq_valid,
  input  logic [5:0]   upreq_reg,
  input  logic [3:0]   upreq_row,
  input  logic [127:0] up_row,
  input  logic [15:0]  up_row_parity,
  input  logic         down_valid,
  input  logic [5:0]   down_reg,
  input  logic [3:0]   down_row,
  input  logic [127:0] down_data,
  input  logic [15:0]  down_parity,
  input  logic [27:0]  down_check
);

  typedef struct packed {
    logic         up_valid;
    logic [127:0] up_data;
    logic [15:0]  up_parity;
    logic [3:0]   up_bank;
    logic [7:0]   up_addr;
    logic [3:0]   up_select;
    logic         wr_done;
    logic [3:0]   down_claim;
    logic [3:0]   down_bank;
    logic [2:0]   mismatches;
  } control_t;

  typedef struct packed {
    logic [3:0][7:0]   addr;
    logic [3:0][127:0] data;
    logic [3:0][27:0]  check;
  } write_t;

  control_t real_out, mutant_out;
  write_t   real_write, mutant_write;

  vrf_lane_spine_port u_real (
    .clk, .srst_n, .scan_en, .upreq_valid, .upreq_reg, .upreq_row, .up_row, .up_row_parity,
    .down_valid, .down_reg, .down_row, .down_data, .down_parity, .down_check,
    .up_valid         (real_out.up_valid),
    .up_data          (real_out.up_data),
    .up_parity        (real_out.up_parity),
    .up_bank          (real_out.up_bank),
    .up_addr          (real_out.up_addr),
    .up_select        (real_out.up_select),
    .wr_done          (real_out.wr_done),
    .down_claim       (real_out.down_claim),
    .down_bank        (real_out.down_bank),
    .down_addr        (real_write.addr),
    .down_write_data  (real_write.data),
    .down_write_check (real_write.check),
    .mismatches       (real_out.mismatches)
  );

  vrf_lane_spine_port_mutant u_mutant (
    .clk, .srst_n, .scan_en, .upreq_valid, .upreq_reg, .upreq_row, .up_row, .up_row_parity,
    .down_valid, .down_reg, .down_row, .down_data, .down_parity, .down_check,
    .up_valid         (mutant_out.up_valid),
    .up_data          (mutant_out.up_data),
    .up_parity        (mutant_out.up_parity),
    .up_bank          (mutant_out.up_bank),
    .up_addr          (mutant_out.up_addr),
    .up_select        (mutant_out.up_select),
    .wr_done          (mutant_out.wr_done),
    .down_claim       (mutant_out.down_claim),
    .down_bank        (mutant_out.down_bank),
    .down_addr        (mutant_write.addr),
    .down_write_data  (mutant_write.data),
    .down_write_check (mutant_write.check),
    .mismatches       (mutant_out.mismatches)
  );

  // one watched SRAM word, chosen freely once
  (* anyconst *) logic [1:0] watch_bank;
  (* anyconst *) logic [7:0] watch_addr;

  logic         watch_clk;
  logic         down_valid_q;
  logic [5:0]   down_reg_q;
  logic [3:0]   down_row_q;
  logic         arrive;
  logic         real_writes;
  logic         mutant_writes;
  logic [1:0]   real_pending;
  logic [1:0]   mutant_pending;
  logic [155:0] real_word;
  logic [155:0] mutant_word;

  // rows as the port's own input register takes them
  vrf_clock_gate u_watch_gate (
    .clk     (clk),
    .enable  (down_valid),
    .test_en (scan_en),
    .gclk    (watch_clk)
  );

  always_ff @(posedge watch_clk) begin
    down_reg_q <= down_reg;
    down_row_q <= down_row;
  end

  always_ff @(posedge clk) begin
    down_valid_q <= down_valid;
  end

  assign arrive = down_valid_q && 2'(down_reg_q[1:0] + down_row_q[1:0]) == watch_bank && {down_reg_q, down_row_q[3:2]} == watch_addr;
  assign real_writes = real_out.down_bank[watch_bank] && real_write.addr[watch_bank] == watch_addr;
  assign mutant_writes = mutant_out.down_bank[watch_bank] && mutant_write.addr[watch_bank] == watch_addr;

  // from the reset state, without a later reset: a core reset drops the
  // buffered rows, and the interface does not define which rows of the
  // interrupted command reach the SRAM
  always_comb begin
    assume (srst_n);
  end

  // functional mode: scan_en high loads every gated register
  always_comb begin
    assume (!scan_en);
  end

  always_ff @(posedge clk) begin
    real_pending <= real_pending + 2'(arrive) - 2'(real_writes);
    mutant_pending <= mutant_pending + 2'(arrive) - 2'(mutant_writes);
    if (real_writes) real_word <= {real_write.data[watch_bank], real_write.check[watch_bank]};
    if (mutant_writes) mutant_word <= {mutant_write.data[watch_bank], mutant_write.check[watch_bank]};
  end

  // the spine sends a row of a word only when no earlier row of that word is still on its way
`ifndef REPEAT_ROWS
  always_comb begin
    assume (!(arrive && (real_pending != 2'd0 || mutant_pending != 2'd0)));
  end
`endif

  always_comb begin
    assert (real_out == mutant_out);
    if (real_pending == 2'd0 && mutant_pending == 2'd0) begin
      assert (real_word[`WATCH_BIT] == mutant_word[`WATCH_BIT]);
    end
  end

endmodule
