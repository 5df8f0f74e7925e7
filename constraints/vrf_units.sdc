# clocks
set core_period 909
set ring_period 4000
foreach port {clk core_clk} {
  if {[llength [get_ports -quiet $port]]} {
    create_clock -name core_clk -period $core_period [get_ports $port]
  }
}
set ring_clock [get_ports -quiet ring_clk]
if {[llength $ring_clock]} {
  create_clock -name ring_clk -period $ring_period $ring_clock
}
set_clock_uncertainty -setup 27 [all_clocks]

# unit ports
# A unit is synthesized on its own only to count its cells. Its ports are
# taken at the clock edge, so the logic on either side of a port has the
# whole cycle, as it has between registers in the flat netlist.
set_input_delay 0 -clock core_clk [all_inputs]
set_output_delay 0 -clock core_clk [all_outputs]

# ring, ring_clk
if {[llength $ring_clock]} {
  set_input_delay 0 -clock ring_clk [get_ports {ring_in* ring_srst_n}]
  set_output_delay 0 -clock ring_clk [get_ports ring_out*]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
