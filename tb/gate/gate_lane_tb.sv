module gate_lane_tb;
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
  logic         core_srst_n;
  logic         ring_srst_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  wire  [19:0]  scan_in;
  wire  [19:0]  scan_out;

  wire          op0_valid;
  wire  [127:0] op0_data;
  wire  [15:0]  op0_parity;
  wire          op1_valid;
  wire  [127:0] op1_data;
  wire  [15:0]  op1_parity;
  wire          op2_valid;
  wire  [127:0] op2_data;
  wire  [15:0]  op2_parity;
  wire  [3:0]   op_tag;
  wire  [3:0]   op_row;
  logic         op_ready = 1'b1;

  logic         wb_valid = 1'b0;
  wire          wb_ready;
  logic [5:0]   wb_reg = '0;
  logic [3:0]   wb_row = '0;
  logic [127:0] wb_data = '0;
  logic [15:0]  wb_parity = '0;

  logic         opreq_valid = 1'b0;
  logic [2:0]   opreq_src_en = '0;
  logic [5:0]   opreq_src0 = '0;
  logic [5:0]   opreq_src1 = '0;
  logic [5:0]   opreq_src2 = '0;
  logic [3:0]   opreq_tag = '0;
  wire          opreq_credit;
  wire          opreq_done;

  logic         upreq_valid = 1'b0;
  logic [5:0]   upreq_reg = '0;
  logic [3:0]   upreq_row = '0;
  wire          up_valid;
  wire  [127:0] up_data;
  wire  [15:0]  up_parity;

  logic         down_valid = 1'b0;
  logic [5:0]   down_reg = '0;
  logic [3:0]   down_row = '0;
  logic [127:0] down_data = '0;
  logic [15:0]  down_parity = '0;
  logic [27:0]  down_check = '0;
  wire          wr_done;
  wire          wb_done;
  wire  [5:0]   wb_done_reg;

  logic [7:0]   ring_in = '0;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;

  vrf_lane dut (.*);

  // internal resets as the spine makes them, two plain stages on each clock
  logic [1:0] core_sync = '0;
  logic [1:0] ring_sync = '0;

  always @(posedge core_clk) begin
    core_sync <= {core_sync[0], core_rst_n};
  end

  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[0], ring_rst_n};
  end

  assign core_srst_n = core_sync[1];
  assign ring_srst_n = ring_sync[1];

  scan_shift #(.CHAINS(20)) shifter (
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
    control.sample("op0_valid", op0_valid, 1);
    control.sample("op1_valid", op1_valid, 1);
    control.sample("op2_valid", op2_valid, 1);
    control.sample("op_tag", op_tag, 4);
    control.sample("op_row", op_row, 4);
    control.sample("wb_ready", wb_ready, 1);
    control.sample("opreq_credit", opreq_credit, 1);
    control.sample("opreq_done", opreq_done, 1);
    control.sample("up_valid", up_valid, 1);
    control.sample("wr_done", wr_done, 1);
    control.sample("wb_done", wb_done, 1);
  endfunction

  function automatic void sample_ring();
    control.sample("ring_out_frame", ring_out_frame, 1);
  endfunction

  function automatic void sample_data();
    data.sample("op0_data", op0_data, 128);
    data.sample("op0_parity", op0_parity, 16);
    data.sample("op1_data", op1_data, 128);
    data.sample("op1_parity", op1_parity, 16);
    data.sample("op2_data", op2_data, 128);
    data.sample("op2_parity", op2_parity, 16);
    data.sample("up_data", up_data, 128);
    data.sample("up_parity", up_parity, 16);
    data.sample("wb_done_reg", wb_done_reg, 6);
    data.sample("ring_out", ring_out, 8);
    data.sample("scan_out", scan_out, 20);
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
