source flow/read.tcl
source flow/corners.tcl
source flow/stage_report.tcl
set clock_tree_built 1
load_design $env(START)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock milliseconds]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# start cells, places and statuses
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] start cells"

# patch
set file [open $env(PATCH)]
set patch [split [string trimright [read $file] "\n"] "\n"]
close $file
foreach kind {register net cell flop connect reconnect dead} {
  set lines($kind) {}
}
foreach line $patch {
  set fields [split $line " "]
  lappend lines([lindex $fields 0]) [lrange $fields 1 end]
}
puts "eco: patch of [llength $lines(cell)] cells, [llength $lines(reconnect)] reconnected pins, [llength $lines(dead)] dead cells"

remove_fillers
global_route -start_incremental
set touched [dict create]

# new nets and cells
# New flops take the scan twin of their master, as the release's scan swap does.
foreach fields $lines(net) {
  odb::dbNet_create $block [lindex $fields 0]
}
set core [$block getCoreArea]
set added {}
foreach fields $lines(cell) {
  lassign $fields name master x y
  if {[regexp {^DFFHQN(x[0-9])(_.*)$} $master -> drive suffix]} {
    set plain 0
    foreach pattern $scan_keep_plain {
      if {[string match $pattern $name]} {
        set plain 1
      }
    }
    if {!$plain} {
      set master SDFH$drive$suffix
    }
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$cell getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$cell getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  set target($name) [list $x $y]
}
foreach fields $lines(connect) {
  lassign $fields name pin net_name
  set net [find_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  dict set touched $net_name 1
}

# changed registers onto their new logic
foreach fields $lines(reconnect) {
  lassign $fields name pin old new
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    error "eco: $name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [find_net $new]
  dict set touched $old 1
  dict set touched $new 1
}

# dead logic, a cell at a time once nothing reads it
set dead [lmap fields $lines(dead) {lindex $fields 0}]
set removed {}
set progress 1
while {$progress} {
  set progress 0
  foreach name $dead {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    set loaded 0
    foreach net $outputs {
      incr loaded [load_count $net]
    }
    if {$loaded > 0} {
      continue
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      dict set touched [$net getName] 1
    }
    set progress 1
  }
}
if {[llength $removed] != [llength $dead]} {
  error "eco: [llength $removed] of [llength $dead] dead cells removed, the rest still drive loads"
}
puts "eco: [llength $removed] dead cells removed ([elapsed])"

# placement: start cells locked, new cells legalized into free sites beside their targets
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $place 3] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $place 3]
  }
}
set moved 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ([list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2])} {
    incr moved
    if {$moved <= 10} {
      puts "eco: start cell $name moved"
    }
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}
set displacement 0
foreach inst $added {
  set displacement [expr {max($displacement, [distance [$inst getLocation] $target([$inst getName])])}]
}
puts [format "eco: %d cells placed, largest move from the target %.2f um, start cells moved %d (%s)" \
  [llength $added] [expr {$displacement / 1000.0}] $moved [elapsed]]

# clock paths: root port and gates
proc clock_path {iterm} {
  set gates {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [list [$term getName] {*}$gates]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
    lappend scan_flops $inst
  }
}

# each new flop on the leaf net of the nearest register of its own clock and gate
set leaves {}
foreach fields $lines(flop) {
  lassign $fields name root gate
  set flop [find_inst $name]
  set path [expr {$gate eq "-" ? [list $root] : [list $root $gate]}]
  set best ""
  set best_distance 1e18
  foreach other $scan_flops {
    set place [$other getLocation]
    set gap [distance $place [$flop getLocation]]
    if {$gap < $best_distance && [clock_path [$other findITerm CLK]] eq $path} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no register on $path for $name"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  set buffer [[driver_of $leaf] getInst]
  lappend leaves "$name on [$leaf getName] ([$buffer getName] [[$buffer getMaster] getName], [load_count $leaf] sinks), beside [$best getName]"
}

# scan chains from their outputs back to their inputs, through buffers and hold cells
proc source_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return ""
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no scan flop behind [$net getName]"
}

set chains [dict create]
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index]} {
    continue
  }
  set flop [source_flop [$term getNet]]
  set chain {}
  while {$flop ne ""} {
    set chain [linsert $chain 0 $flop]
    set flop [source_flop [[$flop findITerm SI] getNet]]
  }
  dict set chains $index $chain
}

# each new flop into the nearest chain of its clock, between the two neighbours that it lengthens least
set joined {}
set scan_count 0
foreach fields $lines(flop) {
  lassign $fields name root gate
  set flop [find_inst $name]
  if {[$flop findITerm SI] eq "NULL"} {
    continue
  }
  set place [$flop getLocation]
  set best ""
  set best_cost 1e18
  dict for {index chain} $chains {
    if {[llength $chain] >= $scan_chain_limit || [lindex [clock_path [[lindex $chain 0] findITerm CLK]] 0] ne $root} {
      continue
    }
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [[lindex $chain [expr {$position - 1}]] getLocation]
      set after [[lindex $chain $position] getLocation]
      set cost [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best [list $index $position]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain on $root with room for $name"
  }
  lassign $best index position
  set chain [dict get $chains $index]
  set previous [lindex $chain [expr {$position - 1}]]
  set next [lindex $chain $position]
  set into [$next findITerm SI]
  set link [$into getNet]
  $into disconnect
  [$flop findITerm SI] connect $link
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {\\ {} [ _ ] _ . _ $ _} $name]_scan"]
    [$flop findITerm QN] connect $output
  }
  $into connect $output
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $link $output [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  dict set chains $index [linsert $chain $position $flop]
  lappend joined "$name into chain $index between [$previous getName] and [$next getName], now [expr {[llength $chain] + 1}] flops"
  incr scan_count
}
puts "eco: [llength $lines(flop)] flops on their clock leaves, $scan_count stitched ([elapsed])"
foreach line [concat $leaves $joined] {
  puts "eco: $line"
}

# incremental route of the touched nets
set rerouted 0
set destroyed 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $rerouted nets to route, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $build/10_final_congestion.rpt
detailed_route -output_drc $build/10_final_drc.rpt -top_routing_layer [lindex $signal_layers end] -verbose 1
if {[file size $build/10_final_drc.rpt] > 0} {
  error "eco: the router left violations, see $build/10_final_drc.rpt"
}
check_antennas -report_file $build/10_final_antenna.rpt
puts "eco: routed ([elapsed])"

# fill, checks
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# The release's eco stage legalizes its hold cells among the start cells and
# moved eight of them in release 1.2, so they go into it locked and are set back
# to PLACED after it.
set locked {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $place 3] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
set file [open $build/10_final.locked w]
puts $file [join $locked "\n"]
close $file

# extraction drops the router's patches, so the layout is written first
save_stage 10_final

set file [open $build/eco_lane.summary w]
set summary [list \
  "cells added [llength $added], removed [llength $removed], start cells moved $moved" \
  "nets rerouted $rerouted, wires destroyed $destroyed" \
  "registers changed [llength $lines(reconnect)], flops added [llength $lines(flop)], stitched $scan_count"]
foreach line [concat $summary $leaves $joined] {
  puts $file $line
}
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef -corner ss $build/10_final.spef
read_spef -corner ff $build/10_final.spef
stage_report 10_final
puts "eco: done ([elapsed])"
