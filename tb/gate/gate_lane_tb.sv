module gate_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gate_check_pkg::*;

  wire         core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, test_mode;
  wire [19:0]  scan_in, scan_out;

  `gate_lane_outputs()
  wire         opreq_credit, opreq_done, up_valid, wr_done, wb_done, ring_out_frame;
  wire [127:0] up_data;
  wire [15:0]  up_parity;
  wire [5:0]   wb_done_reg;
  wire [7:0]   ring_out;

  gate_bench #(.CHAINS(20)) bench (.*);

  // internal resets as the spine makes them, two plain stages on each clock
  logic [1:0] core_sync = '0;
  logic [1:0] ring_sync = '0;

  always @(posedge core_clk) begin
    core_sync <= {core_sync[0], core_rst_n};
  end

  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[0], ring_rst_n};
  end

  // spine resets and idle inputs
  vrf_lane dut (
    .core_srst_n(core_sync[1]),
    .ring_srst_n(ring_sync[1]),
    `gate_lane_idle()
    .opreq_valid(1'b0), .opreq_src_en('0), .opreq_src0('0), .opreq_src1('0), .opreq_src2('0), .opreq_tag('0),
    .upreq_valid(1'b0), .upreq_reg('0), .upreq_row('0),
    .down_valid(1'b0), .down_reg('0), .down_row('0), .down_data('0), .down_parity('0), .down_check('0),
    .ring_in('0), .ring_in_frame(1'b0),
    .*
  );

  class lane_outputs extends reset_outputs;
    function void sample_core();
      `gate_lane_control()
      control.sample("opreq_credit", opreq_credit, 1);
      control.sample("opreq_done", opreq_done, 1);
      control.sample("up_valid", up_valid, 1);
      control.sample("wr_done", wr_done, 1);
      control.sample("wb_done", wb_done, 1);
    endfunction

    function void sample_data();
      `gate_lane_data()
      data.sample("up_data", up_data, 128);
      data.sample("up_parity", up_parity, 16);
      data.sample("wb_done_reg", wb_done_reg, 6);
    endfunction
  endclass

  lane_outputs outputs = new();

  initial begin
    bench.run(outputs);
  end

endmodule
