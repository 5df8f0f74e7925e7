source flow/read.tcl
read_db $build/11_eco.odb

set block [ord::get_db_block]
if {[$block getName] ne $env(TOP)} {
  error "$build/11_eco.odb holds [$block getName], not $env(TOP)"
}

# netlist without power pins, physical cells left out
if {$env(VIEW) eq "netlist"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  puts "netlist of $env(TOP) without [join $physical { }]"
  write_verilog -remove_cells $physical $env(OUT)
  exit
}

# parasitics of one corner
# These read 7 to 8% more capacitance than sign-off's extraction of the same
# layout, mostly from the layers above and below. No option of the extraction
# removes it (run r29).
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(OUT)
