source flow/read.tcl
source flow/corners.tcl
source flow/stage_report.tcl
set clock_tree_built 1
load_design $build/9_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# extraction drops the router's patches, so the layout is written first
save_stage 10_final

# the timer sees extracted wires only once they are read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef
stage_report 10_final
