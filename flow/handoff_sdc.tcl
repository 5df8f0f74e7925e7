source flow/read.tcl
read_db $build/11_eco.odb
read_spef $env(SPEF)

# constraints as signed off, after the clock tree
unset -nocomplain ::env(SCAN_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# setup and hold slack at every port but the clocks, from an input its worst path
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $::clock_ports $name]} {
      dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $slacks
}

# Without pessimism removal an output's required time rests on the reference
# register's arrival alone, as an input's arrival does, so both move by exactly
# the distance from that arrival to the mean.
proc plain_slacks {} {
  set ::sta_crpr_enabled 0
  return [port_slacks]
}

proc finite {value} {
  expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value]}
}

# check of a written file against the slacks of the project's constraints
if {[info exists env(REFERENCE_SLACKS)]} {
  set file [open $env(SDC)]
  set text [read $file]
  close $file
  foreach pattern {{(?n)^\s*source\M} {/opt/signoff} {-reference_pin}} {
    if {[regexp -- $pattern $text]} {
      error "$env(SDC) is not self-contained: it holds '$pattern'"
    }
  }

  set file [open $env(REFERENCE_SLACKS)]
  set reference {}
  foreach line [split [string trimright [read $file] "\n"] "\n"] {
    dict set reference {*}$line
  }
  close $file

  set derated [port_slacks]
  set plain [plain_slacks]
  set file [open $env(SLACKS) w]
  dict for {port values} $derated {
    puts $file [list $port [concat $values [dict get $plain $port]]]
  }
  close $file
  if {[dict size $derated] != [dict size $reference]} {
    error "[dict size $derated] ports here against [dict size $reference] in the reference"
  }

  # The signed-off slacks may move by up to the allowance. Without pessimism
  # removal they must move by the expected distance, or anywhere between it
  # and 0 at an output that a reset bound also reaches.
  set limit $env(SLACK_LIMIT)
  set failed 0
  set mismatched {}
  set worst {}
  dict for {port values} $reference {
    lassign $values setup hold plain_setup plain_hold expected_setup expected_hold allowance bounded
    set found [concat [dict get $derated $port] [dict get $plain $port]]
    foreach kind {signed signed plain plain} side {setup hold setup hold} \
        old [list $setup $hold $plain_setup $plain_hold] new $found {
      if {![finite $old] || ![finite $new]} {
        if {$old ne $new} {
          lappend mismatched "$port $kind $side $old against $new"
        }
        continue
      }
      set difference [expr {$new - $old}]
      if {$kind eq "signed"} {
        set low [expr {-$allowance}]
        set high $allowance
        set departure [expr {max(0, abs($difference) - $allowance)}]
      } else {
        set expected [expr {$side eq "setup" ? $expected_setup : $expected_hold}]
        set low [expr {$bounded ? min(0, $expected) : $expected}]
        set high [expr {$bounded ? max(0, $expected) : $expected}]
        set departure [expr {max(0, $low - $difference, $difference - $high)}]
      }
      if {$departure > $limit} {
        incr failed
      }
      foreach {measure value} [list largest [expr {abs($difference)}] departure $departure] {
        if {![dict exists $worst $kind $side $measure] || $value > [lindex [dict get $worst $kind $side $measure] 0]} {
          dict set worst $kind $side $measure [list $value $port $difference $low $high]
        }
      }
    }
  }

  foreach line [lrange $mismatched 0 9] {
    puts "timed with one file only: $line"
  }
  foreach kind {plain signed} label {"without pessimism removal" "as signed off"} {
    foreach side {setup hold} {
      lassign [dict get $worst $kind $side largest] value port difference low high
      lassign [dict get $worst $kind $side departure] departure place
      puts [format "%s, %s: largest difference %.3f ps at %s (%.3f to %.3f expected), largest departure %.3f ps at %s" \
        $label $side $difference $port $low $high $departure $place]
    }
  }
  if {$failed || [llength $mismatched]} {
    error "$env(SDC): [expr {$failed + [llength $mismatched]}] port slacks depart from the project's constraints by more than $limit ps"
  }
  puts "[dict size $derated] ports within $limit ps of the expected difference"
  exit
}

# mean register arrival of each clock at this corner
set mean {}
foreach clock [all_clocks] {
  set value [mean_clock_arrival [get_name $clock]]
  if {$value <= 0} {
    error "[get_name $clock] has no mean register arrival, so the clock tree was not seen"
  }
  dict set mean [get_name $clock] $value
}

set derated [port_slacks]

# the constraints as the session holds them, continued lines joined
set scratch $env(WRITTEN)
write_sdc -no_timestamp $scratch
set file [open $scratch]
set lines {}
set pending ""
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if {[string index $line end] eq "\\"} {
    append pending [string trim [string range $line 0 end-1]] " "
    continue
  }
  lappend lines [string trim "$pending[string trim $line]"]
  set pending ""
}
close $file

# A delay against the reference register's arrival becomes one against the
# clock edge: an input arrives the mean later, an output is required the mean
# later, so inputs add the mean and outputs subtract it.
set delay_pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set bound_pattern {^set_max_delay -ignore_clock_latency -from ((?:\[list |\[get_ports \{[^\}]+\}\]|\]| )+) (\S+)$}
set body {}
set references {}
set port_clock {}
set bounds {}
foreach line $lines {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $delay_pattern $line -> command direction delay clock middle pin tail]} {
      error "unread delay line: $line"
    }
    set shift [dict get $mean $clock]
    set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $delay $clock $middle $tail]
    dict set references $clock $pin 1
    regexp {\[get_ports \{([^\}]+)\}\]$} $tail -> port
    dict set port_clock $port $clock
  }
  if {[regexp $bound_pattern $line -> sources value]} {
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $sources] {
      dict set bounds $port $value
    }
  }
  if {[regexp {^set sta_preset_clear_arcs_enabled } $line]} {
    continue
  }
  lappend body $line
}
if {![dict size $port_clock]} {
  error "no port delay against a reference register was found in $scratch"
}

# A bound that ignores clock latency also ignored the reference register's
# arrival at an output, so at the outputs it reaches it gives up the mean that
# the output delay now holds.
set overrides {}
dict for {source value} $bounds {
  set reached {}
  foreach path_end [find_timing_paths -from [get_ports $source] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[$path_end path] pin]]
    if {[dict exists $port_clock $name] && [get_property [get_ports -quiet $name] direction] eq "output"} {
      dict lappend reached [dict get $port_clock $name] $name
    }
  }
  dict for {clock ports} $reached {
    lappend overrides [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
      $source [join [lsort -dictionary $ports] " "] [expr {$value - [dict get $mean $clock]}]]
  }
}

# early and late arrival of each reference register against the mean
set early {}
set late {}
set distances {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference registers, one expected"
  }
  foreach pin [dict keys $pins] {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> first last]} {
      error "no rising $clock arrival at $pin"
    }
    set center [dict get $mean $clock]
    dict set early $clock [expr {$center - $first}]
    dict set late $clock [expr {$last - $center}]
    lappend distances [format "%s %s: %.3f ps from the mean, early %.3f ps before it, late %.3f ps after it" \
      $clock $pin [expr {($first + $last) / 2 - $center}] [dict get $early $clock] [dict get $late $clock]]
  }
}

# An input is launched at the reference register's late arrival for setup and
# its early one for hold, and an output captured the other way round.
set bounded {}
foreach line $overrides {
  regexp {\-to \[get_ports \{([^\}]+)\}\]} $line -> ports
  foreach port $ports {
    dict set bounded $port 1
  }
}
set plain [plain_slacks]
set file [open $env(SLACKS) w]
dict for {port values} $derated {
  set expected {0 0}
  set allowance 0
  if {[dict exists $port_clock $port]} {
    set clock [dict get $port_clock $port]
    set expected [list [dict get $late $clock] [dict get $early $clock]]
    if {[get_property [get_ports $port] direction] eq "output"} {
      set expected [lreverse $expected]
    }
    set allowance [tcl::mathfunc::max {*}$expected]
  }
  puts $file [list $port [concat $values [dict get $plain $port] $expected $allowance [dict exists $bounded $port]]]
}
close $file

set file [open $env(SDC_OUT) w]
puts $file "# generated by flow/handoff_sdc.tcl from constraints/vrf_top.$env(MODE).sdc and the routed vrf_top"
puts $file "# corner $env(CORNER), mode $env(MODE), propagated clocks"
puts $file "# port delays count from the clock edge at the port, the mean register arrival added:\
  [join [lmap {clock value} $mean {format "%s %.3f ps" $clock $value}] {, }]"
puts $file "# the project's constraints time the ports at one register's early or late arrival instead, up to\
  [join [lmap clock [dict keys $early] {format "%s %.3f ps" $clock [expr {max([dict get $early $clock], [dict get $late $clock])}]}] {, }] from the mean"
puts $file [join $body "\n"]
if {[llength $overrides]} {
  puts $file ""
  puts $file "# The reset bounds ignore clock latency, so at the outputs that they reach they"
  puts $file "# are shortened by the mean arrival that the output delays above hold."
  puts $file [join $overrides "\n"]
}
puts $file ""
puts $file "# Time the clear arcs of the vrf_sync stages, so that the reset bounds reach the"
puts $file "# ports through the port gates. This is an OpenSTA variable, not an SDC command."
puts $file "set sta_preset_clear_arcs_enabled 1"
close $file

puts "mode $env(MODE) corner $env(CORNER): [dict size $port_clock] port delays resolved, [llength $overrides] reset bounds added"
dict for {clock value} $mean {
  puts [format "mean arrival %s %.3f ps" $clock $value]
}
foreach line $distances {
  puts "reference register $line"
}
