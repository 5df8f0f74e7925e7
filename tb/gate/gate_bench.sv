// operand and writeback ports of a lane, as named at a level with the given prefix
`define gate_lane_outputs(prefix) \
  wire         prefix``op0_valid, prefix``op1_valid, prefix``op2_valid, prefix``wb_ready; \
  wire [127:0] prefix``op0_data, prefix``op1_data, prefix``op2_data; \
  wire [15:0]  prefix``op0_parity, prefix``op1_parity, prefix``op2_parity; \
  wire [3:0]   prefix``op_tag, prefix``op_row;

`define gate_lane_idle(prefix) \
  .prefix``op_ready(1'b1), .prefix``wb_valid(1'b0), .prefix``wb_reg('0), .prefix``wb_row('0), .prefix``wb_data('0), \
  .prefix``wb_parity('0),

`define gate_lane_control(prefix) \
  lane_control(`"prefix`", '{prefix``op0_valid, prefix``op1_valid, prefix``op2_valid}, prefix``op_tag, \
               prefix``op_row, prefix``wb_ready);

`define gate_lane_data(prefix) \
  lane_data(`"prefix`", '{prefix``op0_data, prefix``op1_data, prefix``op2_data}, \
            '{prefix``op0_parity, prefix``op1_parity, prefix``op2_parity});

module gate_bench #(
  parameter int CHAINS = 20
) (
  output logic              core_clk = 1'b0,
  output logic              ring_clk = 1'b0,
  output logic              core_rst_n = 1'b0,
  output logic              ring_rst_n = 1'b0,
  output logic              scan_en = 1'b0,
  output logic              test_mode = 1'b0,
  output wire  [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out,
  input  wire  [7:0]        ring_out,
  input  wire               ring_out_frame
);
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

  initial begin
    #0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(ring_offset);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  scan_shift #(.CHAINS(CHAINS)) shifter (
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
  task automatic release_and_sample(ref logic clock, ref logic reset_n, input int held, input int sampled,
                                    input bit ring, input reset_outputs outputs);
    repeat (held) @(negedge clock);
    reset_n = 1'b1;
    repeat (sampled) begin
      @(negedge clock);
      if (ring) begin
        outputs.control.sample("ring_out_frame", ring_out_frame, 1);
      end else begin
        outputs.sample_core();
      end
    end
  endtask

  task automatic reset_test(reset_outputs outputs);
    fork
      release_and_sample(core_clk, core_rst_n, RESET_CORE_CYCLES, AFTER_CORE_CYCLES, 1'b0, outputs);
      release_and_sample(ring_clk, ring_rst_n, RESET_RING_CYCLES, AFTER_RING_CYCLES, 1'b1, outputs);
    join
    outputs.sample_data();
    outputs.data.sample("ring_out", ring_out, 8);
    outputs.data.sample("scan_out", scan_out, CHAINS);
    outputs.report(AFTER_CORE_CYCLES, AFTER_RING_CYCLES);
  endtask

  initial begin
    #20us;
    $fatal(1, "%s test still running after 20 us", test);
  end

  // the clocks read their periods after this task, at the end of time step 0, so call it at time 0
  task automatic run(reset_outputs outputs);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("chains=%s", chain_table));
    // no chain mixes the clocks, so both shift at 10 ns in phase
    if (test == "scan") begin
      core_period = 10.0;
      ring_period = 10.0;
      ring_offset = 0.0;
      scan_test();
    end else if (test == "reset") begin
      reset_test(outputs);
    end else begin
      $fatal(1, "unknown test %s", test);
    end
    $finish;
  endtask

endmodule
