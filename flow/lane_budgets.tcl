# Lane input budgets in the top's setup repair
#
# The top times a lane input through the lane's timing view, which checks the
# whole path from the top's register to the lane's at once. A path can then
# meet that check with the top's part over its budget, as long as the lane's
# part has room, while flat timing holds each part to its own budget (run r37:
# the top's part of u_lane3/upreq_row[3] at 706.2 ps against 700). While the
# top repairs setup, each lane input that takes a budget from the top's logic
# is therefore an endpoint of its own: the view's checks at that pin are set
# aside, and a max delay holds its latest arrival to the lane's mean register
# clock arrival plus the budget. That mean is the top's late arrival at the
# lane's clock pin plus the lane's mean register insertion at the slow corner,
# which the lane's slow view session writes beside the view.

proc lane_budget_insertion {} {
  set path $::env(LANE_INSERTION)
  if {![file exists $path]} {
    error "lane budgets: $path is missing"
  }
  set file [open $path]
  set line [gets $file]
  close $file
  if {![regexp {^core_clk mean (\S+) } $line -> mean] || ![string is double -strict $mean]} {
    error "lane budgets: no mean insertion in $path: $line"
  }
  return $mean
}

# lane input pins with their budgets: pin, budget, lane instance
proc lane_budget_pins {} {
  set pins {}
  foreach inst [dict keys $::lane_places] {
    foreach {budget patterns} $::lane_input_budgets {
      set found 0
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $inst/$pattern] {
          lappend pins $pin $budget $inst
          incr found
        }
      }
      if {!$found} {
        error "lane budgets: no pin of $inst matches $patterns"
      }
    }
  }
  return $pins
}

proc lane_budget_reference {inst} {
  set arrival [get_property [get_pins $inst/core_clk] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "lane budgets: no clock arrival at $inst/core_clk"
  }
  return [expr {$arrival + [lane_budget_insertion]}]
}

proc lane_budgets_set {} {
  set ::lane_budget_held [lane_budget_pins]
  set worst ""
  foreach {pin budget inst} $::lane_budget_held {
    set_disable_timing -from core_clk -to [get_property $pin lib_pin_name] [get_cells $inst]
    set_max_delay [expr {[lane_budget_reference $inst] + $budget}] -to $pin
  }
  foreach {pin budget inst} $::lane_budget_held {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  puts [format "lane budgets: %d lane inputs held to their budgets, worst slack %.1f ps at %s" \
    [expr {[llength $::lane_budget_held] / 3}] {*}$worst]
}

proc lane_budgets_clear {} {
  set worst ""
  foreach {pin budget inst} $::lane_budget_held {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  foreach {pin budget inst} $::lane_budget_held {
    unset_path_exceptions -to $pin
    unset_disable_timing -from core_clk -to [get_property $pin lib_pin_name] [get_cells $inst]
  }
  set ::lane_budget_held {}
  puts [format "lane budgets: worst slack %.1f ps at %s after repair, views' checks restored" {*}$worst]
}
