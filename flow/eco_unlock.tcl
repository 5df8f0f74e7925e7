source flow/read.tcl
read_db $build/11_eco.odb
set block [ord::get_db_block]

# start cells locked for the release's eco stage back to PLACED
set file [open $build/10_final.locked]
set names [split [string trim [read $file]] "\n"]
close $file
set restored 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name is gone"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    error "eco: start cell $name is [$inst getPlacementStatus], not LOCKED"
  }
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored start cells back to PLACED"

save_stage 11_eco
write_def $build/final.def
