module gate_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gate_check_pkg::*;

  // the shortest reset that the integration notes allow
  localparam int RESET_CORE_CYCLES = 3;
  localparam int RESET_RING_CYCLES = 3;
  localparam int AFTER_CORE_CYCLES = 48;
  localparam int AFTER_RING_CYCLES = 12;

  string test = "reset";
  string chain_table = "";
  real core_period = 0.909;
  real ring_period = 4.0;
  real ring_offset = 1.37;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(ring_offset);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  wire  [111:0] scan_in;
  wire  [111:0] scan_out;

  logic         issue_valid = 1'b0;
  wire          issue_ready;
  logic [63:0]  issue_cmd = '0;
  logic         load_valid = 1'b0;
  wire          load_ready;
  logic [255:0] load_data = '0;
  logic [31:0]  load_parity = '0;
  wire          store_valid;
  logic         store_ready = 1'b1;
  wire  [255:0] store_data;
  wire  [31:0]  store_parity;
  logic [7:0]   ring_in = '0;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;

  wire          lane0_op0_valid;
  wire  [127:0] lane0_op0_data;
  wire  [15:0]  lane0_op0_parity;
  wire          lane0_op1_valid;
  wire  [127:0] lane0_op1_data;
  wire  [15:0]  lane0_op1_parity;
  wire          lane0_op2_valid;
  wire  [127:0] lane0_op2_data;
  wire  [15:0]  lane0_op2_parity;
  wire  [3:0]   lane0_op_tag;
  wire  [3:0]   lane0_op_row;
  logic         lane0_op_ready = 1'b1;
  logic         lane0_wb_valid = 1'b0;
  wire          lane0_wb_ready;
  logic [5:0]   lane0_wb_reg = '0;
  logic [3:0]   lane0_wb_row = '0;
  logic [127:0] lane0_wb_data = '0;
  logic [15:0]  lane0_wb_parity = '0;

  wire          lane1_op0_valid;
  wire  [127:0] lane1_op0_data;
  wire  [15:0]  lane1_op0_parity;
  wire          lane1_op1_valid;
  wire  [127:0] lane1_op1_data;
  wire  [15:0]  lane1_op1_parity;
  wire          lane1_op2_valid;
  wire  [127:0] lane1_op2_data;
  wire  [15:0]  lane1_op2_parity;
  wire  [3:0]   lane1_op_tag;
  wire  [3:0]   lane1_op_row;
  logic         lane1_op_ready = 1'b1;
  logic         lane1_wb_valid = 1'b0;
  wire          lane1_wb_ready;
  logic [5:0]   lane1_wb_reg = '0;
  logic [3:0]   lane1_wb_row = '0;
  logic [127:0] lane1_wb_data = '0;
  logic [15:0]  lane1_wb_parity = '0;

  wire          lane2_op0_valid;
  wire  [127:0] lane2_op0_data;
  wire  [15:0]  lane2_op0_parity;
  wire          lane2_op1_valid;
  wire  [127:0] lane2_op1_data;
  wire  [15:0]  lane2_op1_parity;
  wire          lane2_op2_valid;
  wire  [127:0] lane2_op2_data;
  wire  [15:0]  lane2_op2_parity;
  wire  [3:0]   lane2_op_tag;
  wire  [3:0]   lane2_op_row;
  logic         lane2_op_ready = 1'b1;
  logic         lane2_wb_valid = 1'b0;
  wire          lane2_wb_ready;
  logic [5:0]   lane2_wb_reg = '0;
  logic [3:0]   lane2_wb_row = '0;
  logic [127:0] lane2_wb_data = '0;
  logic [15:0]  lane2_wb_parity = '0;

  wire          lane3_op0_valid;
  wire  [127:0] lane3_op0_data;
  wire  [15:0]  lane3_op0_parity;
  wire          lane3_op1_valid;
  wire  [127:0] lane3_op1_data;
  wire  [15:0]  lane3_op1_parity;
  wire          lane3_op2_valid;
  wire  [127:0] lane3_op2_data;
  wire  [15:0]  lane3_op2_parity;
  wire  [3:0]   lane3_op_tag;
  wire  [3:0]   lane3_op_row;
  logic         lane3_op_ready = 1'b1;
  logic         lane3_wb_valid = 1'b0;
  wire          lane3_wb_ready;
  logic [5:0]   lane3_wb_reg = '0;
  logic [3:0]   lane3_wb_row = '0;
  logic [127:0] lane3_wb_data = '0;
  logic [15:0]  lane3_wb_parity = '0;

  vrf_top dut (.*);

  scan_shift #(.CHAINS(112)) shifter (
    .clock(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan shift
  task automatic scan_test();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    shifter.run(chain_table);
  endtask

  // four-state reset
  unknown_watch control = new("control");
  unknown_watch data = new("data");

  // op_tag and op_row are zero after reset, so they count as control
  function automatic void sample_core();
    control.sample("issue_ready", issue_ready, 1);
    control.sample("load_ready", load_ready, 1);
    control.sample("store_valid", store_valid, 1);
    control.sample("lane0_op0_valid", lane0_op0_valid, 1);
    control.sample("lane0_op1_valid", lane0_op1_valid, 1);
    control.sample("lane0_op2_valid", lane0_op2_valid, 1);
    control.sample("lane0_op_tag", lane0_op_tag, 4);
    control.sample("lane0_op_row", lane0_op_row, 4);
    control.sample("lane0_wb_ready", lane0_wb_ready, 1);
    control.sample("lane1_op0_valid", lane1_op0_valid, 1);
    control.sample("lane1_op1_valid", lane1_op1_valid, 1);
    control.sample("lane1_op2_valid", lane1_op2_valid, 1);
    control.sample("lane1_op_tag", lane1_op_tag, 4);
    control.sample("lane1_op_row", lane1_op_row, 4);
    control.sample("lane1_wb_ready", lane1_wb_ready, 1);
    control.sample("lane2_op0_valid", lane2_op0_valid, 1);
    control.sample("lane2_op1_valid", lane2_op1_valid, 1);
    control.sample("lane2_op2_valid", lane2_op2_valid, 1);
    control.sample("lane2_op_tag", lane2_op_tag, 4);
    control.sample("lane2_op_row", lane2_op_row, 4);
    control.sample("lane2_wb_ready", lane2_wb_ready, 1);
    control.sample("lane3_op0_valid", lane3_op0_valid, 1);
    control.sample("lane3_op1_valid", lane3_op1_valid, 1);
    control.sample("lane3_op2_valid", lane3_op2_valid, 1);
    control.sample("lane3_op_tag", lane3_op_tag, 4);
    control.sample("lane3_op_row", lane3_op_row, 4);
    control.sample("lane3_wb_ready", lane3_wb_ready, 1);
  endfunction

  function automatic void sample_ring();
    control.sample("ring_out_frame", ring_out_frame, 1);
  endfunction

  function automatic void sample_data();
    data.sample("store_data", store_data, 256);
    data.sample("store_parity", store_parity, 32);
    data.sample("lane0_op0_data", lane0_op0_data, 128);
    data.sample("lane0_op0_parity", lane0_op0_parity, 16);
    data.sample("lane0_op1_data", lane0_op1_data, 128);
    data.sample("lane0_op1_parity", lane0_op1_parity, 16);
    data.sample("lane0_op2_data", lane0_op2_data, 128);
    data.sample("lane0_op2_parity", lane0_op2_parity, 16);
    data.sample("lane1_op0_data", lane1_op0_data, 128);
    data.sample("lane1_op0_parity", lane1_op0_parity, 16);
    data.sample("lane1_op1_data", lane1_op1_data, 128);
    data.sample("lane1_op1_parity", lane1_op1_parity, 16);
    data.sample("lane1_op2_data", lane1_op2_data, 128);
    data.sample("lane1_op2_parity", lane1_op2_parity, 16);
    data.sample("lane2_op0_data", lane2_op0_data, 128);
    data.sample("lane2_op0_parity", lane2_op0_parity, 16);
    data.sample("lane2_op1_data", lane2_op1_data, 128);
    data.sample("lane2_op1_parity", lane2_op1_parity, 16);
    data.sample("lane2_op2_data", lane2_op2_data, 128);
    data.sample("lane2_op2_parity", lane2_op2_parity, 16);
    data.sample("lane3_op0_data", lane3_op0_data, 128);
    data.sample("lane3_op0_parity", lane3_op0_parity, 16);
    data.sample("lane3_op1_data", lane3_op1_data, 128);
    data.sample("lane3_op1_parity", lane3_op1_parity, 16);
    data.sample("lane3_op2_data", lane3_op2_data, 128);
    data.sample("lane3_op2_parity", lane3_op2_parity, 16);
    data.sample("ring_out", ring_out, 8);
    data.sample("scan_out", scan_out, 112);
  endfunction

  task automatic reset_test();
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (AFTER_CORE_CYCLES) begin
          @(negedge core_clk);
          sample_core();
        end
      end
      begin
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (AFTER_RING_CYCLES) begin
          @(negedge ring_clk);
          sample_ring();
        end
      end
    join
    sample_data();

    // ring bytes outside packets pass every node unchanged, so the idle ring is known by now
    if (data.last_unknown["ring_out"] > 0) begin
      $error("reset: ring_out has %0d unknown bits after %0d ring cycles of idle input",
             data.last_unknown["ring_out"], AFTER_RING_CYCLES);
    end
    control.report_failures();
    $display("reset: control outputs");
    control.report_table();
    $display("reset: data outputs");
    data.report_table();
    $display("reset: %0d of %0d control outputs unknown after reset, %0d core and %0d ring cycles checked",
             control.failing(), control.names.size(), AFTER_CORE_CYCLES, AFTER_RING_CYCLES);
  endtask

  initial begin
    #20us;
    $fatal(1, "%s test still running after 20 us", test);
  end

  // the clocks read their periods after this block, at the end of time step 0
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("chains=%s", chain_table));
    // no chain mixes the clocks, so both shift at 10 ns in phase
    if (test == "scan") begin
      core_period = 10.0;
      ring_period = 10.0;
      ring_offset = 0.0;
      scan_test();
    end else if (test == "reset") begin
      reset_test();
    end else begin
      $fatal(1, "unknown test %s", test);
    end
    $finish;
  end

endmodule
