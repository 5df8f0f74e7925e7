source flow/read.tcl
source flow/corners.tcl
source flow/stage_report.tcl
source flow/lane_budgets.tcl
set clock_tree_built 1

# The port budgets count from the mean clock arrival, so the constraints are
# read after the extracted wires, as sign-off reads them. Read before, they
# put the port paths 3 ps off sign-off's hold.
read_db $build/10_final.odb
read_spef -corner ss $build/10_final.spef
read_spef -corner ff $build/10_final.spef
read_sdc $env(SDC)
source $platform/setRC.tcl
set_dont_use $env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# an endpoint by name, an instance pin or a port
proc terminal {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    error "eco: $name names [llength $found] pins"
  }
  return $found
}

# hold cells on the worst setup path into each failing endpoint, stepped down
# Repair after the tree pads spine inputs on placement wires, so each step is
# kept only while the fast corner holds on the extracted ones.
proc smaller_cell {master} {
  set index [lsearch -exact $::eco_hold_ladder $master]
  if {$index < 0 || $index == [llength $::eco_hold_ladder] - 1} {
    return ""
  }
  lindex $::eco_hold_ladder [expr {$index + 1}]
}

set changed {}
set fast {}
set short 0
if {[info exists lane_input_budgets]} {
  lane_budgets_set
}
set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $eco_setup_target] {get_full_name [get_property $path endpoint]}]
foreach endpoint $endpoints {
  set path [find_timing_paths -path_delay max -to [terminal $endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match hold*/Y $name]} {
      lappend cells [string range $name 0 end-2]
    }
  }

  while {[get_property [terminal $endpoint] slack_max] < $eco_setup_target} {
    set stepped 0
    foreach name $cells {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set next [smaller_cell $master]
      if {$next eq ""} {
        continue
      }
      replace_cell $inst $next
      if {[get_property [get_pins $name/Y] slack_min] < $eco_hold_keep} {
        replace_cell $inst $master
        continue
      }
      if {$name ni $changed} {
        lappend changed $name
      }
      set stepped 1
      break
    }
    if {!$stepped} {
      break
    }
  }

  # The cells left on a short path, the capturing register last, take the fast
  # flavour of their own footprint, which needs no new wires. Each is kept only
  # while its output keeps the fast corner's hold. A port buffer stays
  # dont_touch, as it only changes flavour.
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  set capture [terminal $endpoint]
  if {![$capture is_top_level_port]} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "direction == output"] {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    if {[get_property [terminal $endpoint] slack_max] >= $eco_setup_target} {
      break
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour] || [llength [get_lib_cells -quiet */${stem}SL]] == 0} {
      continue
    }
    set block_inst [sta::sta_to_db_inst $inst]
    set kept [$block_inst isDoNotTouch]
    $block_inst setDoNotTouch 0
    replace_cell $inst ${stem}SL
    if {[get_property $pin slack_min] < $eco_hold_keep} {
      replace_cell $inst $master
    } else {
      lappend fast [get_full_name $inst]
    }
    $block_inst setDoNotTouch $kept
  }

  set slack [get_property [terminal $endpoint] slack_max]
  if {$slack < 0} {
    incr short
    puts [format "eco: %s stays at %.1f ps" $endpoint $slack]
  }
}
puts "eco: [llength $endpoints] endpoints under $eco_setup_target ps, [llength $changed] hold cells stepped down, [llength $fast] cells to the fast flavour, $short still failing"

if {[info exists lane_input_budgets]} {
  lane_budgets_clear
}

# hold on the extracted wires
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst hold %.1f ps" $hold_worst]

# hold cells one at a time before a load pin of the worst short path, latest pin first,
# each kept only while the pin keeps its setup target
# Hold repair buffers whole nets, which broke setup on their other loads here.
proc hold_pads {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_hold_keep] {
    set endpoint [get_full_name [get_property $path endpoint]]
    for {set round 0} {$round < 8 && [get_property [terminal $endpoint] slack_min] < $::eco_hold_keep} {incr round} {
      set loads {}
      foreach point [get_property [find_timing_paths -path_delay min -to [terminal $endpoint]] points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {![[sta::sta_to_db_inst [$pin instance]] isDoNotTouch]} {
          set loads [linsert $loads 0 [get_full_name $pin]]
        }
      }
      set placed 0
      foreach load $loads {
        set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getLocation] {expr {$value / 1000.0}}]
        foreach cell $::eco_hold_pads {
          # a net that is dont_touch, such as a direct port, takes no pad
          if {[catch {insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location \
                -buffer_name eco_hold -net_name eco_hold} pad]} {
            break
          }
          if {[get_property [get_pins $load] slack_max] >= $::eco_setup_target} {
            set placed 1
            incr count
            break
          }
          remove_buffers [get_full_name $pad]
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        break
      }
    }
    set slack [get_property [terminal $endpoint] slack_min]
    if {$slack < 0} {
      puts [format "eco: %s still misses hold by %.1f ps" $endpoint $slack]
    }
  }
  puts "eco: $count hold cells added"
}

# an incremental route of the nets on the changed and added cells
if {[llength $changed] > 0 || $hold_worst < $eco_hold_keep} {
  set nets {}
  foreach name $changed {
    foreach pin {A Y} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
    }
  }
  remove_fillers
  global_route -start_incremental
  if {$hold_worst < $eco_hold_keep} {
    hold_pads
  }
  detailed_placement
  check_placement -verbose
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/11_eco_congestion.rpt
  detailed_route -output_drc $build/11_eco_drc.rpt -top_routing_layer [lindex $signal_layers end] -verbose 1
  filler_placement $fill_cells
}

global_connect
check_placement -verbose
check_supplies
check_macros

save_stage 11_eco
write_def $build/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef -corner ss $build/11_eco.spef
read_spef -corner ff $build/11_eco.spef
stage_report 11_eco
