set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# both levels, flat, the libraries of one corner only
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(LANE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design vrf_top

foreach lane $lanes {
  set cell [get_cells $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "$lane is not linked to the lane's netlist"
  }
}

# parasitics, the lane's once for each copy
read_spef $env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $env(LANE_SPEF)
}

# The view is timed without input drivers, or the clock port's driver would
# sit in every arc, and with scan held off as in functional use.
unset -nocomplain ::env(SCAN_FREE)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]

# register insertion at this corner: earliest, mean of each register's early
# and late arrival, latest; SRAMs left out
set summary [open $env(SUMMARY) w]
foreach clock {core_clk ring_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[string is double -strict $min] && [string is double -strict $max]} {
      lappend early $min
      lappend late $max
    }
  }
  if {![llength $late]} {
    error "no $clock register has a clock arrival"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $late]}]
  set line [format "%s register insertion at %s: earliest %.1f ps, mean %.1f ps, latest %.1f ps, %d registers" \
    $clock $env(CORNER) [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] [llength $late]]
  puts $line
  puts $summary $line
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "worst slack at %s: setup %.1f ps, hold %.1f ps" $env(CORNER) $setup $hold]
puts $line
puts $summary $line
close $summary

write_timing_model -library_name vrf_top_$env(CORNER) -cell_name vrf_top $env(OUT)
