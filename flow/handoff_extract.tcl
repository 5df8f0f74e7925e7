source flow/read.tcl
read_db $build/11_eco.odb

set block [ord::get_db_block]
if {[$block getName] ne $env(TOP)} {
  error "$build/11_eco.odb holds [$block getName], not $env(TOP)"
}

# netlist without power pins, physical cells left out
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
