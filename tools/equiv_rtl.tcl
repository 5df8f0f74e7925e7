# one module synthesized alone for an RTL-against-RTL check
# argv: top, netlist, sources
lassign $argv top out
set sources [lrange $argv 2 end]
set_thread_count $env(THREADS)
foreach lib $env(EQUIV_LIBS) {
  read_liberty $lib
}
# registers keep their RTL names, so the two sides pair one to one
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}$sources
synthesize
write_netlist $out
