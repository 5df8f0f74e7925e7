source flow/read.tcl
source flow/corners.tcl
source flow/stage_report.tcl
source flow/lane_budgets.tcl
set clock_tree_built 1
load_design $build/7_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_dont_use $hold_cells
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# an overflow stops the stage here, with the report left for a look
global_route -congestion_report_file $build/8_congestion.rpt -verbose

# repair on the routes
# Hold is left alone here. This estimate puts the clock about 30 ps later than
# extraction does, and the eco stage repairs hold on the extracted layout.
estimate_parasitics -global_routing
stage_report 8_global_route_before

global_route -start_incremental
repair_design
if {[info exists lane_input_budgets]} {
  lane_budgets_set
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists lane_input_budgets]} {
  lane_budgets_clear
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_congestion.rpt

estimate_parasitics -global_routing
stage_report 8_global_route

# checks
global_connect
check_supplies
check_endpoints

save_stage 8_global_route
