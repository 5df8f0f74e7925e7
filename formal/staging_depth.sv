`ifndef TARGET_PORT
`define TARGET_PORT 2
`endif

module staging_depth (
  input  logic            clk,
  input  logic            srst_n,
  input  logic            opreq_valid,
  input  logic [2:0]      opreq_src_en,
  input  logic [5:0]      opreq_src0,
  input  logic [5:0]      opreq_src1,
  input  logic [5:0]      opreq_src2,
  input  logic [3:0]      opreq_tag,
  input  logic            op_ready,
  input  logic [3:0]      up_bank,
  input  logic [7:0]      up_addr,
  input  logic [3:0]      down_claim,
  input  logic [3:0]      down_bank,
  input  logic [3:0][7:0] down_addr,
  input  logic            wb_valid,
  input  logic            wb_urgent,
  input  logic [3:0]      wb_bank,
  input  logic [7:0]      wb_addr
);

  localparam int DEPTH = 4;

  logic [2:0] push;
  logic [2:0] pop;
  logic [2:0] fresh;
  logic [2:0] load;
  logic [2:0][2:0] stored;

  vrf_lane_arbiter #(.DEPTH(DEPTH)) u_arbiter (
    .clk, .srst_n, .opreq_valid, .opreq_src_en, .opreq_src0, .opreq_src1, .opreq_src2, .opreq_tag,
    .opreq_credit (),
    .opreq_done   (),
    .op_ready, .up_bank, .up_addr, .down_claim, .down_bank, .down_addr,
    .wb_valid, .wb_urgent, .wb_bank, .wb_addr,
    .wb_grant        (),
    .bank_ce         (),
    .bank_we         (),
    .bank_addr       (),
    .bank_write_down (),
    .port_select     (),
    .port_push       (push),
    .port_pop        (pop),
    .port_fresh      (fresh),
    .port_load       (load),
    .op_tag          (),
    .op_row          ()
  );

  // entries held in each staging buffer, as its pointers count them
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stored <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        stored[p] <= stored[p] + 3'(push[p]) - 3'(pop[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      assert (stored[p] <= 3'(DEPTH));
      assert (!(pop[p] && stored[p] == '0));
    end
    // port 2 never writes the entry that its port register reads in the same cycle
    assert (!(push[`TARGET_PORT] && pop[`TARGET_PORT] && stored[`TARGET_PORT] == 3'(DEPTH)));
  end

  // Port 2 is granted only on a bank that no normal stream of ports 0 and 1 holds,
  // so it never passes the count at which it would share that stream's bank.
  logic [1:0][1:0] offset;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      offset[q] = u_arbiter.current_source[q][1:0] - u_arbiter.current_source[2][1:0];
      if (u_arbiter.current_valid && u_arbiter.current_enable[q] && u_arbiter.current_enable[2]) begin
        assert ({1'b0, u_arbiter.current_count[2]} <= {1'b0, u_arbiter.current_count[q]} + 6'(offset[q]));
      end
    end
    for (int p = 0; p < 3; p++) begin
      assert (u_arbiter.current_lead[p] <= 3'(DEPTH));
    end
    assert (u_arbiter.current_lead[2] < 3'(DEPTH));
  end

  // a lead counts the rows granted past the last completed row
  always_comb begin
    if (srst_n && u_arbiter.head_valid_q) begin
      for (int p = 0; p < 3; p++) begin
        assert (u_arbiter.count_q[p] <= 5'd16);
        assert (u_arbiter.bank_q[p] == 4'b0001 << 2'(u_arbiter.head_source_q[p][1:0] + u_arbiter.count_q[p][1:0]));
        if (u_arbiter.head_enable_q[p]) begin
          assert (u_arbiter.count_q[p] >= 5'(u_arbiter.low_q));
          assert (5'(u_arbiter.lead_q[p]) == u_arbiter.count_q[p] - 5'(u_arbiter.low_q));
        end else begin
          assert (u_arbiter.lead_q[p] == '0);
        end
      end
      if (|u_arbiter.head_enable_q) begin
        assert ((u_arbiter.head_enable_q[0] && u_arbiter.lead_q[0] == '0) ||
                (u_arbiter.head_enable_q[1] && u_arbiter.lead_q[1] == '0) ||
                (u_arbiter.head_enable_q[2] && u_arbiter.lead_q[2] == '0));
      end
    end
  end

  // entries held and on their way through the beat pipeline make up the lead
  always_comb begin
    if (srst_n) begin
      for (int p = 0; p < 3; p++) begin
        assert (4'(stored[p]) + 4'(u_arbiter.push1_q[p]) - 4'(u_arbiter.pop1_q[p]) + 4'(push[p]) - 4'(pop[p])
                == (u_arbiter.head_valid_q ? 4'(u_arbiter.lead_q[p]) : 4'd0));
      end
    end
  end

endmodule
