set handoff $env(HANDOFF)
set readback $handoff/readback
set session $env(READBACK)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set sample_ports {issue_valid load_data[0] store_data[0] lane0_op0_data[0] lane0_wb_data[0] ring_in[0] scan_in[0] scan_out[0]}
set summary [open $readback/$session.txt w]

proc note {text} {
  puts $text
  puts $::summary $text
}

proc fail {text} {
  note "FAIL  $text"
  close $::summary
  error $text
}

proc spef_total {path} {
  set file [open $path]
  set nets 0
  set total 0.0
  set unit ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> cap]} {
      incr nets
      set total [expr {$total + $cap}]
    } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale name]} {
      set unit "$scale $name"
    }
  }
  close $file
  if {$unit ne "1 PF" || !$nets} {
    fail "$path: $nets nets, capacitance unit '$unit'"
  }
  return [list $nets $total]
}

foreach lib $env(LIBS) {
  read_liberty $lib
}

if {$session eq "model"} {
  # the abstract
  read_lef $env(TECH_LEF)
  foreach lef $env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $handoff/lef/vrf_top.lef
  set master [[ord::get_db] findMaster vrf_top]
  if {$master eq "NULL"} {
    fail "lef/vrf_top.lef has no macro vrf_top"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set lef_pins {}
  set supply_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_pins [$term getName]
    } else {
      lappend lef_pins [$term getName]
    }
  }
  note [format "lef/vrf_top.lef: macro vrf_top %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
    [$master getType] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [llength $lef_pins] [join [lsort $supply_pins] { }]]

  # a wrapper of one instance, its ports named as the block's
  set model_lib $handoff/lib/vrf_top_ss.lib
  read_liberty $model_lib
  set file [open $model_lib]
  set text [read $file]
  close $file
  set widths {}
  foreach {- name from to} [regexp -all -inline {type \("?(\w+)"?\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name "\[$from:$to\]"
  }
  set cell_start [string first {cell ("vrf_top")} $text]
  if {$cell_start < 0} {
    fail "$model_lib has no cell vrf_top"
  }
  set ports {}
  set lib_pins {}
  foreach {- kind name direction} [regexp -all -inline {\n    (pin|bus)\("?([^")]+)"?\) \{[^\}]*?direction : (\w+);} \
      [string range $text $cell_start end]] {
    if {$kind eq "bus"} {
      if {![dict exists $widths $name]} {
        fail "bus $name of the model has no type"
      }
      lassign [split [string trim [dict get $widths $name] {[]}] :] from to
      for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
        lappend lib_pins "$name\[$bit\]"
      }
      lappend ports $name $direction [dict get $widths $name]
    } elseif {[string first {[} $name] < 0} {
      lappend lib_pins $name
      lappend ports $name $direction ""
    }
  }
  set wrapper $readback/vrf_top_wrapper.v
  set file [open $wrapper w]
  puts $file "module vrf_top_wrapper ([join [lmap {name direction range} $ports {set name}] {, }]);"
  foreach {name direction range} $ports {
    puts $file "  $direction $range $name;"
  }
  puts $file "  vrf_top u_block ([join [lmap {name direction range} $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  note "lib/vrf_top_ss.lib: cell vrf_top, [llength $lib_pins] pins, wrapper $wrapper"

  set missing {}
  foreach pin $lib_pins {
    if {$pin ni $lef_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "[llength $missing] Liberty pins not in the LEF (first [lindex $missing 0]), [llength $extra] LEF pins not in the Liberty (first [lindex $extra 0])"
  }
  note "pins of the LEF and the Liberty: the same [llength $lib_pins]"

  read_verilog $wrapper
  link_design vrf_top_wrapper
  set design vrf_top_wrapper
} else {
  # the flat netlist and the hand-off parasitics
  read_verilog $handoff/netlist/vrf_top_flat.v
  link_design vrf_top
  foreach lane $lanes {
    set cell [get_cells $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
      fail "$lane is not linked to the lane's module in netlist/vrf_top_flat.v"
    }
  }
  note "netlist/vrf_top_flat.v: vrf_top linked, [llength [get_cells -hierarchical *]] instances, lanes $lanes hierarchical"

  set spef_corner ss
  source $handoff/spef/read_parasitics.tcl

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
    fail "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
  }
  note "spef/read_parasitics.tcl at ss: every driver with loads annotated"
  set design vrf_top

  # the top's extraction against the sign-off run's, by total net capacitance
  if {[info exists env(SIGNOFF_SPEF)] && $env(SIGNOFF_SPEF) ne ""} {
    lassign [spef_total $handoff/spef/vrf_top_ss.spef] nets total
    lassign [spef_total $env(SIGNOFF_SPEF)] signoff_nets signoff_total
    note [format "spef/vrf_top_ss.spef: %d nets, %.2f pF; sign-off %s: %d nets, %.2f pF; difference %+.2f pF (%+.2f%%)" \
      $nets $total $env(SIGNOFF_SPEF) $signoff_nets $signoff_total [expr {$total - $signoff_total}] \
      [expr {100.0 * ($total - $signoff_total) / $signoff_total}]]
  }
}

# the hand-off constraints, after the clock tree
unset -nocomplain ::env(SCAN_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
source $env(READBACK_SDC)
set_propagated_clock [all_clocks]
note "$env(READBACK_SDC): read on $design"

# As in the layout flow, an endpoint that only a set_max_delay from an
# unclocked input reaches (a raw reset) has a slack and does not count.
check_setup -verbose > $readback/${session}_check_setup.rpt
set open {}
set bounded {}
set in_list 0
set file [open $readback/${session}_check_setup.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    note "check_setup: $warning"
    set in_list [regexp {unconstrained endpoints} $warning]
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$endpoint eq "" || [get_property $endpoint slack_max] in {"" INF inf}} {
      lappend open $name
    } else {
      lappend bounded $name
    }
  } else {
    set in_list 0
  }
}
close $file
if {[llength $open]} {
  fail "[llength $open] unconstrained endpoints, first [lindex $open 0]"
}
note "check_setup: no unconstrained endpoint without a slack[expr {[llength $bounded] ? ", bounded only: [join $bounded { }]" : ""}]"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
note [format "worst slack: setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay min_max -fields {input_pins slew cap} -digits 1 > $readback/${session}_checks.rpt

# port slacks, kept for the comparison
set slacks {}
set table [open $readback/${session}_ports.txt w]
foreach name $sample_ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name"
  }
  set values [list [get_property $port direction]]
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    if {![string is double -strict $slack]} {
      fail "$name has no $side"
    }
    lappend values $slack
  }
  dict set slacks $name $values
  puts $table "$name $values"
}
close $table

# the model against flat timing, port by port
if {$session eq "flat"} {
  set model {}
  set file [open $readback/model_ports.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set model [lindex $line 0] [lrange $line 2 3]
  }
  close $file
  note ""
  note "| port | dir | setup, model | setup, flat | model - flat | hold, model | hold, flat | model - flat |"
  note "|---|---|---|---|---|---|---|---|"
  dict for {name values} $slacks {
    lassign $values direction flat_setup flat_hold
    if {![dict exists $model $name]} {
      fail "$name is missing from the model's port table"
    }
    lassign [dict get $model $name] model_setup model_hold
    note [format "| %s | %s | %.1f | %.1f | %+.1f | %.1f | %.1f | %+.1f |" $name $direction $model_setup $flat_setup \
      [expr {$model_setup - $flat_setup}] $model_hold $flat_hold [expr {$model_hold - $flat_hold}]]
  }
}
close $summary
