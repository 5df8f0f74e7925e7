set usage "usage: tclsh flow/budget_table.tcl ?-rst FILE? ?-csv FILE -lef LANE_LEF? SDC..."
set options {rst "" csv "" lef ""}
set files {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word in {-rst -csv -lef}} {
    dict set options [string range $word 1 end] [lindex $argv [incr index]]
  } else {
    lappend files $word
  }
}
if {![llength $files] || ([dict get $options csv] ne "") != ([dict get $options lef] ne "")} {
  puts stderr $usage
  exit 2
}

# commands of the constraints, each turned into a record
proc object_list {kind args} {
  list $kind [lindex $args end]
}

proc objects {kind value} {
  if {[lindex $value 0] ne $kind} {
    error "$kind expected, found '$value'"
  }
  lindex $value 1
}

proc note {args} {
  lappend ::statements $args
}

proc delay_command {direction args} {
  set clock ""
  set sides {max min}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -max { set sides max }
      -min { set sides min }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "set_${direction}put_delay: option $word is not read"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || $clock eq ""} {
    error "set_${direction}put_delay $args: a clock, a value and ports expected"
  }
  lassign $values value ports
  foreach side $sides {
    note delay $direction $clock $side $value [objects ports $ports]
  }
}

proc max_delay_command {args} {
  set value [lindex $args 0]
  set from [lsearch -exact $args -from]
  if {$from >= 0 && [lindex $args $from+1 0] eq "ports"} {
    if {[lsearch -exact $args -to] >= 0 || [lsearch -exact $args -through] >= 0} {
      error "set_max_delay $args: only a bound from ports is read"
    }
    note bound in none max $value [objects ports [lindex $args $from+1]]
  }
}

proc false_path_command {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0 && [lindex $args $from+1 0] eq "ports"} {
    if {"-hold" ni $args} {
      error "set_false_path $args: only a hold exception from ports is read"
    }
    note no_hold in none min "" [objects ports [lindex $args $from+1]]
  }
}

proc clock_command {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  note clock in $name "" "" [objects ports [lindex $args end]]
  return $name
}

proc case_command {value ports} {
  note constant in none "" $value [objects ports $ports]
}

proc source_command {name} {
  if {$name ne "/opt/signoff/sdc.tcl"} {
    error "the constraints source $name, which is not read"
  }
}

# The lane's constraints are evaluated with the layout flow's reserves off,
# as sign-off reads them.
proc read_mode {file} {
  unset -nocomplain ::env(SCAN_FREE) ::env(TIMING_VIEW)
  set ::statements {}
  interp create sdc
  sdc eval {rename unknown {}; proc unknown {args} {error "command not read: [lindex $args 0]"}}
  foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load} {
    interp alias sdc $command {} list
  }
  interp alias sdc get_ports {} object_list ports
  interp alias sdc get_clocks {} object_list clocks
  interp alias sdc get_lib_cells {} object_list cells
  interp alias sdc all_inputs {} object_list ports *
  interp alias sdc all_outputs {} object_list ports *
  interp alias sdc at_mean_arrival {} list -clock
  interp alias sdc create_clock {} clock_command
  interp alias sdc set_input_delay {} delay_command in
  interp alias sdc set_output_delay {} delay_command out
  interp alias sdc set_max_delay {} max_delay_command
  interp alias sdc set_false_path {} false_path_command
  interp alias sdc set_case_analysis {} case_command
  interp alias sdc source {} source_command
  set handle [open $file]
  set text [read $handle]
  close $handle
  set failed [catch {sdc eval $text} message]
  interp delete sdc
  if {$failed} {
    error "$file: $message"
  }
  return $::statements
}

proc port_matches {pattern name} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  regsub {\[\d+\]$} $name {} base
  expr {[string match $glob $name] || [string match $glob $base]}
}

# one pattern list, buses given as ranges of bits
proc pattern_text {patterns} {
  set words {}
  set bus ""
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+)\]$} $pattern -> name bit] && $name eq $bus && $bit == $last + 1} {
      set last $bit
      lset words end "$bus\[$first:$last\]"
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $pattern -> bus first]} {
      set last $first
    } else {
      set bus ""
    }
    lappend words $pattern
  }
  join $words ", "
}

proc ps {value} {
  if {$value eq ""} {
    return ""
  }
  if {$value == 0} {
    return 0
  }
  regsub {\.0$} [format %.1f $value] {} text
  return $text
}

set modes {}
foreach file $files {
  if {![regexp {\.(\w+)\.sdc$} $file -> mode]} {
    error "$file: no mode in the name"
  }
  dict set modes $mode [read_mode $file]
}

# rows of equal budgets merged, in the order of the constraints
proc table_rows {statements} {
  set rows {}
  set order {}
  foreach statement $statements {
    lassign $statement kind direction clock side value ports
    if {$kind ni {delay bound no_hold}} {
      continue
    }
    set key [list $direction $ports]
    if {![dict exists $rows $key]} {
      dict set rows $key {clock none max "" min ""}
      lappend order $key
    }
    switch $kind {
      delay {
        dict set rows $key clock $clock
        dict set rows $key $side [ps $value]
      }
      bound { dict set rows $key max [ps $value] }
      no_hold { dict set rows $key min none }
    }
  }
  set merged {}
  set groups {}
  foreach key $order {
    lassign $key direction ports
    set budget [list $direction [dict get $rows $key clock] [dict get $rows $key max] [dict get $rows $key min]]
    if {![dict exists $merged $budget]} {
      lappend groups $budget
    }
    dict lappend merged $budget {*}$ports
  }
  lmap budget $groups {linsert $budget 0 [pattern_text [dict get $merged $budget]]}
}

proc simple_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line [list $rule [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "] $rule]
  foreach row $rows {
    lappend line [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  lappend line $rule
  join $line "\n"
}

# the table for the documents
set names {func "functional mode" shift "shift mode"}
if {[dict get $options rst] ne ""} {
  set text [list ".. generated by flow/budget_table.tcl from [join $files { and }] with make budget-table, not to be edited by hand" ""]
  dict for {mode statements} $modes {
    set name [expr {[dict exists $names $mode] ? [dict get $names $mode] : "mode $mode"}]
    lappend text "In $name:" ""
    lappend text [simple_table {ports dir clock "max (ps)" "min (ps)"} [table_rows $statements]] ""
    set held {}
    foreach statement $statements {
      lassign $statement kind direction clock side value ports
      if {$kind eq "constant"} {
        lappend held "[join $ports { and }] at $value"
      }
    }
    if {[llength $held]} {
      lappend text "Held constant: [join $held {, }]." ""
    }
  }
  set handle [open [dict get $options rst] w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
}

# one row for each lane port and mode
if {[dict get $options csv] ne ""} {
  set ports {}
  set handle [open [dict get $options lef]]
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set ports $pin {direction "" use SIGNAL}
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
      dict set ports $pin direction [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
      dict set ports $pin use $use
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
      set pin ""
    }
  }
  close $handle
  set ports [dict filter $ports script {name values} {expr {[dict get $values use] ni {POWER GROUND}}}]
  if {![dict size $ports]} {
    error "[dict get $options lef]: no signal pins"
  }

  set faults {}
  set rows [list "name,direction,clock,max_ps,min_ps,mode,constraint"]
  dict for {mode statements} $modes {
    set used {}
    dict for {port values} $ports {
      set direction [string map {input in output out} [dict get $values direction]]
      set found {clock "" max "" min "" constraint ""}
      foreach statement $statements {
        lassign $statement kind sense clock side value patterns
        foreach pattern $patterns {
          if {![port_matches $pattern $port]} {
            continue
          }
          dict set used $pattern 1
          if {$kind in {delay bound} && $sense ne $direction} {
            lappend faults "$mode: $port is an ${direction}put with an ${sense}put budget"
          }
          switch $kind {
            delay {
              dict set found clock $clock
              dict set found $side [ps $value]
              dict set found constraint ${sense}put_delay
            }
            bound {
              dict set found clock none
              dict set found max [ps $value]
              dict set found constraint max_delay
            }
            no_hold { dict set found min "" }
            clock { set found [dict create clock $clock max "" min "" constraint clock] }
            constant { set found [dict create clock none max "" min "" constraint "case $value"] }
          }
        }
      }
      if {[dict get $found constraint] eq ""} {
        lappend faults "$mode: $port has no budget"
      }
      lappend rows [join [list $port $direction [dict get $found clock] [dict get $found max] [dict get $found min] \
        $mode [dict get $found constraint]] ,]
    }
    foreach statement $statements {
      foreach pattern [lindex $statement 5] {
        if {![dict exists $used $pattern]} {
          lappend faults "$mode: $pattern matches no lane port"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts stderr [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] faults between the lane's constraints and its ports"
  }
  set handle [open [dict get $options csv] w]
  puts $handle [join $rows "\n"]
  close $handle
}
