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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# test inputs
# Scan and the SRAM bypass are idle in functional mode. The layout flow sets
# SCAN_FREE to leave them switching, so that hold repair covers the chains too.
if {![info exists ::env(SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
# timing views are written without drivers, which would otherwise add the
# clock driver's delay to every arc of the abstract
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# exec edge, core_clk
# the top's budgets plus 35 ps from the lane edge to the block edge
set exec_out 400
set exec_in 445
# The top has only wire on these inputs and matches the lanes' mean clock
# arrival within 10 ps, so the lane holds data that comes 10 ps ahead of it.
set exec_in_min -10
# Flat timing removes no clock pessimism inside the lane on a path through a
# lane port, and reads hold there up to 20 ps worse than the lane alone does.
# The layout flow therefore holds the ports past their minimums by a reserve.
set layout_flow [info exists ::env(SCAN_FREE)]
set exec_in_reserve [expr {$layout_flow ? 10 : 0}]
set exec_out_reserve [expr {$layout_flow ? 20 : 0}]
set spine_out_reserve [expr {$layout_flow ? 20 : 0}]
set exec_outputs [get_ports {op0_* op1_* op2_* op_tag* op_row*}]
set_output_delay {*}$core -max $exec_out $exec_outputs
set_output_delay {*}$core -min [expr {-$exec_out_reserve}] $exec_outputs
set exec_inputs [get_ports {op_ready wb_valid wb_reg* wb_row* wb_data* wb_parity*}]
set_input_delay {*}$core -max $exec_in $exec_inputs
set_input_delay {*}$core -min [expr {$exec_in_min - $exec_in_reserve}] $exec_inputs
set_output_delay {*}$core -max $exec_in [get_ports wb_ready]
set_output_delay {*}$core -min 0 [get_ports wb_ready]

# spine edge, core_clk
# The spine launches these inputs from registers through its decode logic and
# wire, which hold them for more than 30 ps at FF, so the lane needs no hold
# buffers behind them until 25 ps after its mean clock arrival.
set spine_in 700
set spine_in_min 25
set spine_out 650
set spine_inputs [get_ports {core_srst_n opreq_valid opreq_src* opreq_tag* upreq_*}]
set_input_delay {*}$core -max $spine_in $spine_inputs
set_input_delay {*}$core -min $spine_in_min $spine_inputs

# the down bus leaves registers in the spine, and down_valid also enables the
# clock gate of the lane's down buffer, whose enable is checked at the gate
set down_in 600
set down_inputs [get_ports {down_*}]
set_input_delay {*}$core -max $down_in $down_inputs
set_input_delay {*}$core -min 0 $down_inputs
set spine_outputs [get_ports {opreq_credit opreq_done up_* wr_done wb_done*}]
set_output_delay {*}$core -max $spine_out $spine_outputs
set_output_delay {*}$core -min [expr {-$spine_out_reserve}] $spine_outputs

# ring, ring_clk
set ring_budget 3000
set ring_inputs [get_ports {ring_in* ring_srst_n}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains
# chains 18 and 19 hold the ring_clk flops and chains 0 to 17 the core_clk flops
# in functional mode the chains keep the share of the cycle that the tester
# gives them in shift, 3.0 of 10 ns
set scan_share 0.3
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
set ring_chains {18 19}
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
# leaves them free only so that hold repair sees the chains. A tenth of the
# cycle at each level leaves the top room for its buffers to the lanes.
if {[info exists ::env(SCAN_FREE)]} {
  set_input_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}

# raw resets
# Time the clear arcs of the vrf_sync stages, so that the bounds below also
# reach the exec valid and ready outputs through the port gate.
set sta_preset_clear_arcs_enabled 1

# core_rst_n is asynchronous and reaches only vrf_sync stages and, through the
# port gate, the valid and ready outputs. The block bounds it to one core
# cycle, and the lane takes 700 ps of it, which leaves the top 209 ps for the
# buffers from its south-end pin to the farthest lane.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and reaches only the vrf_sync stages that catch
# it in the ring node. Bound it to one ring cycle, as at the top.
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
