source flow/read.tcl

# lane views for the tree
# The top's registers are balanced against a point between the lanes' mean and
# latest register insertion, which only the tree copies of the lane's views carry.
foreach corner {SS FF} {
  set libs {}
  foreach lib $env(LIBS_$corner) {
    if {[regexp {/vrf_lane_(ss|ff)\.lib$} $lib]} {
      set lib [string range $lib 0 end-4]_tree.lib
      if {![file exists $lib]} {
        error "$lib is missing, so the top's registers would be balanced against the lanes' latest register"
      }
    }
    lappend libs $lib
  }
  set env(LIBS_$corner) $libs
}
source flow/corners.tcl
source flow/stage_report.tcl
source flow/lane_budgets.tcl
load_design $build/6_detail.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_dont_use $hold_cells
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# sram clocks off the macro tree
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers, so they are cut off here and hung on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    continue
  }
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# srams onto the nearest leaf of their clock
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[string match {*DF*} $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

if {[llength $sram_clocks] > 0} {
  # Each macro gets a buffer of its own beside its pin, driven from the nearest
  # branch above a leaf. Hung on a leaf itself, a macro came 25 to 45 ps late and
  # dragged that leaf's registers along.
  set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
  set sram_branches {}
  foreach {pin clock} $sram_clocks {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set branch ""
    set best_distance 1e12
    foreach net [tree_leaves [$block findNet $clock]] {
      foreach input [[[$net getFirstOutput] getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        lassign [[[[$input getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set branch [$input getNet]
          set best_distance $distance
        }
      }
    }
    set macro [$pin getInst]
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$macro getName]/clk on [$branch getName] through $name"
    lappend sram_branches $branch
  }

  # The macro buffers and their wires load the branches they hang on, which
  # came 10 to 15 ps late at global route, so the branch drivers are sized up.
  set branch_buffer [[ord::get_db] findMaster $sram_branch_buffer]
  foreach branch [lsort -unique $sram_branches] {
    set driver [[$branch getFirstOutput] getInst]
    puts "[$driver getName] [[$driver getMaster] getName] to $sram_branch_buffer"
    $driver swapMaster $branch_buffer
  }
}
detailed_placement

# budgets follow the tree
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 7_cts_tree

# port buffers
# Setup repair takes out buffers that it finds slow, those on ports too, so
# every port buffer is marked dont_touch once it is placed.
# The top's exec ports meet a lane pin 2 um inside the die edge. Buffered, they
# could only go to the channel between the lanes, which overflowed global routing,
# so those nets are kept as they are.
if {[info exists direct_ports]} {
  foreach port [$block getBTerms] {
    foreach pattern $direct_ports {
      if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
        [$port getNet] setDoNotTouch 1
      }
    }
  }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  set cell [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getMaster] : "NULL"}]
  if {$cell ne "NULL" && [string match BUF* [$cell getName]]} {
    lappend port_buffers [[lindex $loads 0] getInst]
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] -buffer_name port_buffer]
  }
  puts "[$port getName] buffered by [get_full_name $buffer]"
  lappend port_buffers [$block findInst [get_full_name $buffer]]
}
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "[llength $port_buffers] port buffers kept"

# lane input buffers
# The lane's constraints drive each input from a BUFx4 at its pin. The spine
# drives the lane inputs over long wires, with slews up to 100 ps, which slow
# the lane's input buffers; on the inputs whose paths have the least of the
# lane's own slack this put the lane's part 2.3 ps over its share in flat
# timing (run r37). Those inputs get a buffer of their own beside the pin,
# kept like the port buffers.
if {[info exists lane_input_buffers]} {
  set lane_buffers 0
  foreach inst [dict keys $lane_places] {
    foreach name $lane_input_buffers {
      set iterm [[$block findInst $inst] findITerm $name]
      if {$iterm eq "NULL"} {
        error "lane input $inst/$name not found"
      }
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      set buffer [insert_buffer -buffer_cell $lane_input_buffer -load_pins [get_pins $inst/$name] \
        -location $location -buffer_name lane_input -net_name lane_input]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
      incr lane_buffers
    }
  }
  puts "$lane_buffers lane input buffers kept"
}

# repair
repair_design
if {[info exists lane_input_budgets]} {
  lane_budgets_set
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists lane_input_budgets]} {
  lane_budgets_clear
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

estimate_parasitics -placement
stage_report 7_cts

# checks
global_connect
check_supplies
check_macros
check_endpoints

save_stage 7_cts
