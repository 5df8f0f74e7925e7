module gate_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gate_check_pkg::*;

  wire         core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, test_mode;
  wire [111:0] scan_in, scan_out;

  wire         issue_ready, load_ready, store_valid, ring_out_frame;
  wire [255:0] store_data;
  wire [31:0]  store_parity;
  wire [7:0]   ring_out;
  `gate_lane_outputs(lane0_)
  `gate_lane_outputs(lane1_)
  `gate_lane_outputs(lane2_)
  `gate_lane_outputs(lane3_)

  gate_bench #(.CHAINS(112)) bench (.*);

  // idle inputs
  vrf_top dut (
    .issue_valid(1'b0), .issue_cmd('0),
    .load_valid(1'b0), .load_data('0), .load_parity('0),
    .store_ready(1'b1),
    .ring_in('0), .ring_in_frame(1'b0),
    `gate_lane_idle(lane0_)
    `gate_lane_idle(lane1_)
    `gate_lane_idle(lane2_)
    `gate_lane_idle(lane3_)
    .*
  );

  class top_outputs extends reset_outputs;
    function void sample_core();
      control.sample("issue_ready", issue_ready, 1);
      control.sample("load_ready", load_ready, 1);
      control.sample("store_valid", store_valid, 1);
      `gate_lane_control(lane0_)
      `gate_lane_control(lane1_)
      `gate_lane_control(lane2_)
      `gate_lane_control(lane3_)
    endfunction

    function void sample_data();
      data.sample("store_data", store_data, 256);
      data.sample("store_parity", store_parity, 32);
      `gate_lane_data(lane0_)
      `gate_lane_data(lane1_)
      `gate_lane_data(lane2_)
      `gate_lane_data(lane3_)
    endfunction
  endclass

  top_outputs outputs = new();

  initial begin
    bench.run(outputs);
  end

endmodule
