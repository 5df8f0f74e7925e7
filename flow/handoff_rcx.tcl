read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
if {[$block getName] ne $env(TOP)} {
  error "$env(DEF) holds [$block getName], not $env(TOP)"
}

# the libraries give the units of the platform's via resistances
foreach lib $env(LIBS) {
  read_liberty $lib
}
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUT)
