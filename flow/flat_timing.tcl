set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set raw_file $env(FLAT_OUT).raw
set report_file $env(FLAT_OUT).rpt

# both levels, flat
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

# Reserved command bits end in port buffers that drive nothing, so only an
# unannotated driver with loads counts.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}

# constraints as signed off, after the clock tree
unset -nocomplain ::env(SCAN_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
source $env(SDC)
if {[info exists env(SDC_EXTRA)] && $env(SDC_EXTRA) ne ""} {
  source $env(SDC_EXTRA)
}
set_propagated_clock [all_clocks]

# The constraints derate the SRAMs only where their cells are loaded, and
# only a flat session loads them.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells] != 2} {
  error "the SRAM Liberty is not loaded, so the SRAMs would not be derated"
}

set raw [open $raw_file w]
puts $raw "session corner $env(CORNER) mode $env(MODE)"

# clocks
set sdc_copy $env(FLAT_OUT).sdc
write_sdc $sdc_copy
set file [open $sdc_copy]
set written [read $file]
close $file
puts $raw "section clocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set uncertainty {}
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+) \[^\n\]*\\m$name\\M" $written -> value]} {
      error "no $side uncertainty on $name"
    }
    lappend uncertainty $value
  }
  puts $raw "clock $name period [get_property $clock period] uncertainty [join $uncertainty { }]"
}

# lane port budgets, as the lane's own constraints set them
proc budget_names {args} {
  return [lindex $args end]
}

proc budget_reference {clock} {
  return [list -clock $clock]
}

proc budget_delay {direction args} {
  set clock ""
  set side {max min}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -max { set side max }
      -min { set side min }
      -add_delay {}
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2 || $clock eq ""} {
    error "unread delay: $args"
  }
  lassign $values delay ports
  foreach pattern $ports {
    foreach one $side {
      dict set ::constraint_table $direction $pattern $one $delay
      dict set ::constraint_table $direction $pattern clock $clock
    }
  }
}

proc budget_bound {args} {
  set delay [lindex $args 0]
  set from [lindex $args [expr {[lsearch -exact $args -from] + 1}]]
  if {[lsearch -exact $args -from] >= 0 && [lsearch -exact $args -to] < 0} {
    foreach pattern $from {
      dict set ::constraint_table bound $pattern $delay
    }
  }
}

proc port_matches {pattern name} {
  regsub {\[\d+\]$} $name {} base
  expr {$pattern eq $name || [string match $pattern $name] || [string match $pattern $base]}
}

proc read_constraints {names} {
  set ::constraint_table {}
  interp create budgets
  foreach command {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_timing_derate
                   set_case_analysis set_driving_cell set_input_transition set_load set_max_transition
                   set_max_fanout set_max_capacitance set_false_path set_multicycle_path set_disable_timing
                   set_clock_groups group_path current_design set_units get_lib_cells all_inputs all_outputs source} {
    interp alias budgets $command {} list
  }
  interp alias budgets get_ports {} budget_names
  interp alias budgets get_clocks {} budget_names
  interp alias budgets at_mean_arrival {} budget_reference
  interp alias budgets set_input_delay {} budget_delay in
  interp alias budgets set_output_delay {} budget_delay out
  interp alias budgets set_max_delay {} budget_bound
  foreach name $names {
    if {$name ne ""} {
      set file [open $name]
      budgets eval [read $file]
      close $file
    }
  }
  interp delete budgets
  return $::constraint_table
}

set optional {}
foreach name {SDC_EXTRA LANE_SDC_EXTRA} {
  dict set optional $name [expr {[info exists env($name)] ? $env($name) : ""}]
}
set budget_table [read_constraints [list $env(LANE_SDC) [dict get $optional LANE_SDC_EXTRA]]]
set block_table [read_constraints [list $env(SDC) [dict get $optional SDC_EXTRA]]]

puts $raw "section budgets"
set port_group {}
set lane_ports {}
foreach pin [get_pins [lindex $lanes 0]/*] {
  set port [string range [get_full_name $pin] [string length [lindex $lanes 0]/] end]
  set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
  lappend lane_ports $port $direction
  set found "none"
  foreach kind [list $direction bound] {
    if {![dict exists $budget_table $kind]} {
      continue
    }
    dict for {pattern values} [dict get $budget_table $kind] {
      if {[port_matches $pattern $port]} {
        set found [expr {$kind eq "bound" ? "bound $values" : "[dict get $values clock] [dict get $values max] [dict get $values min]"}]
      }
    }
    if {$found ne "none"} {
      break
    }
  }
  puts $raw "budget $port $direction $found"
  dict set port_group $port "$direction $found"
}

if {[dict exists $block_table bound]} {
  dict for {port delay} [dict get $block_table bound] {
    puts $raw "block_bound $port $delay"
  }
}

# the update
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $raw "section slack"
puts $raw "slack setup $setup_wns tns $setup_tns"
puts $raw "slack hold $hold_wns tns $hold_tns"

# worst endpoints
puts $raw "section paths"
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    puts $raw [format "path %s %.2f %s" $check [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
  }
}

# arrivals as "clock early late" for each edge of the pin, or "- early late" unclocked
proc pin_times {command pin} {
  with_output_to_variable text {$command $pin}
  set times {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      set clock "$clock$edge"
    } elseif {[regexp {^\s*r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      set clock "-"
    } else {
      error "unread line of $command [get_full_name $pin]: $line"
    }
    lappend times $clock [list $rise_early $rise_late $fall_early $fall_late]
  }
  return $times
}

# every register and SRAM clock pin, with the arrival of the rising edge
puts $raw "section sinks"
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_pins {}
foreach sram $srams {
  dict set sram_pins [get_full_name $sram]/clk 1
}
set sinks [all_registers -clock_pins -edge_triggered]
if {[llength [all_registers -clock_pins -fall_clock [all_clocks]]] || [llength [all_registers -level_sensitive]]} {
  error "registers on a falling edge or latches are not covered"
}
set sink_names {}
foreach pin $sinks {
  set name [get_full_name $pin]
  dict set sink_names $name 1
  set kind [expr {[dict exists $sram_pins $name] ? "sram" : "flop"}]
  set level top
  if {[regexp {^(u_lane\d)/} $name -> lane]} {
    set level $lane
  }
  set reached 0
  foreach {clock values} [pin_times report_arrival $pin] {
    if {[string index $clock end] eq "^" && [lindex $values 0] ne "---"} {
      puts $raw "sink $level $kind [string range $clock 0 end-1] [lindex $values 0] [lindex $values 1] $name"
      incr reached
    }
  }
  if {!$reached} {
    error "no clock reaches $name"
  }
}
foreach sram [dict keys $sram_pins] {
  if {![dict exists $sink_names $sram]} {
    error "SRAM clock pin $sram is not among the sinks"
  }
}

# lane ports: arrival at the lane's first cells for inputs, required at the
# lane's last cell for outputs, slack through the port
proc time_fields {kind times} {
  set fields {}
  foreach {clock values} $times {
    lappend fields $kind $clock {*}$values
  }
  return $fields
}

# The worst path tells whether the top's side of a port is a register or a
# block port, and a block port brings its own budget.
proc outer_end {pin direction} {
  set ends [find_timing_paths -through $pin -path_delay max]
  if {![llength $ends]} {
    return {via - -}
  }
  set outer -
  set budget -
  foreach point [[[lindex $ends 0] path] pins] {
    set name [get_full_name $point]
    if {[string first / $name] < 0 && ![dict exists $::clock_ports $name]} {
      set outer $name
    }
  }
  if {$outer ne "-" && [dict exists $::block_table $direction]} {
    dict for {pattern values} [dict get $::block_table $direction] {
      if {[port_matches $pattern $outer]} {
        set budget [dict get $values max]
      }
    }
  }
  return [list via $outer $budget]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

puts $raw "section ports"
set boundary {}
foreach lane $lanes {
  foreach {port direction} $lane_ports {
    if {$port in {core_clk ring_clk}} {
      continue
    }
    set inner [get_nets $lane/$port]
    set leaves [get_pins -quiet -of_objects $inner -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    if {![llength $leaves]} {
      error "$lane/$port reaches no cell inside the lane"
    }
    foreach pin $leaves {
      set leaf [get_full_name $pin]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set fields [time_fields arrival [pin_times report_arrival $pin]]
      if {$direction eq "out"} {
        lappend fields {*}[time_fields required [pin_times report_required $pin]]
      }
      lappend fields {*}[outer_end $pin $direction]
      puts $raw "port $lane $port $direction $leaf slack $setup $hold $fields"
      if {[string is double -strict $setup]} {
        set order [expr {[string is double -strict $hold] ? $hold : 1e9}]
        dict lappend boundary [dict get $port_group $port] [list $setup $order $leaf]
      }
    }
  }
}

# worst paths for the reader, then the worst three crossings of each budget
set report [open $report_file w]
with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -fields {input_pins slew cap} -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 5 -fields {input_pins} -digits 1}
puts $report $text
dict for {group items} $boundary {
  foreach {index side} {0 max 1 min} {
    foreach item [lrange [lsort -real -index $index $items] 0 2] {
      puts $report "crossing of budget \"$group\" through [lindex $item 2]"
      with_output_to_variable text {report_checks -path_delay $side -through [get_pins [lindex $item 2]] -fields {input_pins} -digits 1}
      puts $report $text
    }
  }
}
close $report

puts $raw "end"
close $raw
