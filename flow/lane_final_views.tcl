source flow/read.tcl
read_db $build/11_eco.odb

if {$env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/final/vrf_lane.lef
  exit
}

set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/vrf_lane_$env(CORNER).spef
read_spef $build/final/vrf_lane_$env(CORNER).spef
write_timing_model -library_name vrf_lane_$env(CORNER) -cell_name vrf_lane $build/final/vrf_lane_$env(CORNER).lib

# copy of the view for the top's clock tree
# The tree builder hangs the top's registers at the lane's latest register (the
# view's max_clock_tree_path), which put them 7 ps after the lanes' mean in flat
# timing. At the mean they came 14 ps before it, so this copy gives the point
# midway between the mean and the latest register as the latest.
set insertions {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend insertions $arrival
  }
}
if {![llength $insertions]} {
  error "no core_clk register insertion to scale the tree copy with"
}
set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
set latest [tcl::mathfunc::max {*}$insertions]
set scale [dict create max_clock_tree_path [expr {($mean + $latest) / 2 / $latest}]]
puts [format "core_clk register insertion %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] $mean]

# the mean for the top's lane budgets, which count from it
set file [open $build/final/vrf_lane_$env(CORNER).insertion w]
puts $file [format "core_clk mean %.2f min %.2f max %.2f registers %d" $mean \
  [tcl::mathfunc::min {*}$insertions] $latest [llength $insertions]]
close $file

set file [open $build/final/vrf_lane_$env(CORNER).lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set factor ""
set scaled 0
set copy {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set factor ""
  } elseif {$pin eq "core_clk" && [regexp {timing_type : (\S+);} $line -> type] && [dict exists $scale $type]} {
    set factor [dict get $scale $type]
  } elseif {$factor ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}] ,]$tail
    incr scaled
  } elseif {[regexp {^\s*timing_type} $line]} {
    set factor ""
  }
  lappend copy $line
}
if {$scaled != 2} {
  error "$scaled core_clk tree path tables scaled, 2 expected"
}
set file [open $build/final/vrf_lane_$env(CORNER)_tree.lib w]
puts -nonewline $file [join $copy "\n"]
close $file
