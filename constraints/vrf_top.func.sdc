# clocks
set core_period 909
set ring_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs sit inside the lanes, and only a flat session times them here
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# test inputs
# Scan and the SRAM bypass are idle in functional mode. The layout flow sets
# SCAN_FREE to leave them switching, so that hold repair covers the chains too.
if {![info exists ::env(SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# issue port, core_clk
set issue_budget 360
set issue_inputs [get_ports {issue_valid issue_cmd*}]
set_input_delay {*}$core -max $issue_budget $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max $issue_budget [get_ports issue_ready]
set_output_delay {*}$core -min 0 [get_ports issue_ready]

# load and store ports, core_clk
set memory_budget 455
set memory_inputs [get_ports {load_valid load_data* load_parity* store_ready}]
set_input_delay {*}$core -max $memory_budget $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set memory_outputs [get_ports {load_ready store_valid store_data* store_parity*}]
set_output_delay {*}$core -max $memory_budget $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# operand ports, core_clk
set operand_budget 365
set operand_outputs [get_ports {lane*_op0_* lane*_op1_* lane*_op2_* lane*_op_tag* lane*_op_row*}]
set_output_delay {*}$core -max $operand_budget $operand_outputs
set_output_delay {*}$core -min 0 $operand_outputs

# writeback ports and op_ready, core_clk
set writeback_budget 410
set writeback_inputs [get_ports {lane*_op_ready lane*_wb_valid lane*_wb_reg* lane*_wb_row* lane*_wb_data* lane*_wb_parity*}]
set_input_delay {*}$core -max $writeback_budget $writeback_inputs
set_input_delay {*}$core -min 0 $writeback_inputs
set_output_delay {*}$core -max $writeback_budget [get_ports lane*_wb_ready]
set_output_delay {*}$core -min 0 [get_ports lane*_wb_ready]
# These inputs reach the lanes on bare wire and the lanes hold them, while a
# hold buffer here would take the whole of the top's share of the lane's
# budget, so the layout flow leaves their hold to the lanes.
if {[info exists ::env(SCAN_FREE)]} {
  set_false_path -hold -from $writeback_inputs
}

# ring, ring_clk
set ring_budget 2000
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains
# lane K has chains 20K to 20K+19, the last two on ring_clk, and the top's own
# chains 80 to 111, the last on ring_clk
set core_chains {}
set ring_chains {}
for {set chain 0} {$chain < 112} {incr chain} {
  if {($chain < 80 && $chain % 20 >= 18) || $chain == 111} {
    lappend ring_chains $chain
  } else {
    lappend core_chains $chain
  }
}

# in functional mode the chains keep the share of the cycle that the tester
# gives them in shift, 3.0 of 10 ns
set scan_share 0.3
foreach {clock period chains} [list $core $core_period $core_chains $ring $ring_period $ring_chains] {
  set budget [expr {$scan_share * $period}]
  set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$clock -max $budget $scan_inputs
  set_input_delay {*}$clock -min 0 $scan_inputs
  set_output_delay {*}$clock -max $budget $scan_outputs
  set_output_delay {*}$clock -min 0 $scan_outputs
}
# scan_en and test_mode are static in functional mode, and the layout flow
# leaves them free only so that hold repair sees the chains. The lanes take
# them a tenth of the cycle after the clock, so the top's pins are taken at
# the clock edge and the top's buffers to the lanes fit in that tenth.
if {[info exists ::env(SCAN_FREE)]} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}

# raw resets
# Time the clear arcs of the vrf_sync stages, so that the bounds below also
# reach the ready and valid outputs through the port gates.
set sta_preset_clear_arcs_enabled 1

# core_rst_n is asynchronous and reaches only vrf_sync stages, the lanes'
# core_rst_n pins and, through the port gates, the ready and valid outputs.
# Bound it to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and reaches only vrf_sync stages, the lanes'
# ring_rst_n pins and, through the ring port gate, ring_out_frame. Bound it
# to one ring cycle, which leaves ring_out_frame its output budget.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# The ring node crosses to ring_clk only through vrf_sync stages and held
# data, which the ring side takes two ring cycles after the synchronized
# acknowledge. Bound it to one ring cycle, since the copy adds the held count.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the two clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Towards core_clk the held ring writes are taken two core cycles after the
# synchronized request. Bound them and the request to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
