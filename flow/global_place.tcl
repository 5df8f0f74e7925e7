source flow/read.tcl
load_design $build/4_scan.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement {*}$place_options -density $place_density

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
report_design_area

# checks
global_connect
check_supplies
check_macros
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
check_endpoints

save_stage 5_global
