# clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# test inputs
# the tester holds scan_en and test_mode high while it shifts the chains
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set tester 3000

# core_clk ports
set core_inputs [get_ports {op_ready wb_valid wb_reg* wb_row* wb_data* wb_parity* down_*}]
set_input_delay {*}$core -max $tester $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
# the spine's registers and wire hold these as in functional mode
set spine_inputs [get_ports {core_srst_n opreq_valid opreq_src* opreq_tag* upreq_*}]
set_input_delay {*}$core -max $tester $spine_inputs
set_input_delay {*}$core -min 25 $spine_inputs
set core_outputs [get_ports {op0_* op1_* op2_* op_tag* op_row* wb_ready opreq_credit opreq_done up_* wr_done wb_done*}]
set_output_delay {*}$core -max $tester $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk ports
set ring_inputs [get_ports {ring_in* ring_srst_n}]
set_input_delay {*}$ring -max $tester $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $tester [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains
# chains 18 and 19 hold the ring_clk flops and chains 0 to 17 the core_clk flops
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
set ring_chains {18 19}
foreach {clock chains} [list $core $core_chains $ring $ring_chains] {
  set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$clock -max $tester $scan_inputs
  set_input_delay {*}$clock -min 0 $scan_inputs
  set_output_delay {*}$clock -max $tester $scan_outputs
  set_output_delay {*}$clock -min 0 $scan_outputs
}

# raw resets
# Time the clear arcs of the vrf_sync stages, so that the bounds below also
# reach the exec valid and ready outputs through the port gate.
set sta_preset_clear_arcs_enabled 1

# core_rst_n stays asynchronous in shift. Bound it to one shift cycle, which
# leaves room for the tester's output budget behind the port gate.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n stays asynchronous in shift. Bound it to one shift cycle.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# No chain mixes the clocks, and the tester gives them no fixed phase. Bound
# the ring node's crossings to one shift cycle.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the two clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The same holds from ring_clk to core_clk. Bound it to one shift cycle.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
