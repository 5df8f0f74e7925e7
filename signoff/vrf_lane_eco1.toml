include = ["signoff/vrf_lane.limits.toml", "signoff/vrf_lane.common.toml"]
design = "build/eco1/src/vrf_lane.json"

[files]
synth = "build/eco1/vrf_lane/1_synth.v"
def = "build/eco1/vrf_lane/final.def"
gds = "build/eco1/vrf_lane/final.gds"

# release 1.2's routed lane is the start
[frozen]
start = "build/vrf_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The ECO changes the lane's function in its base layers, since release 1.2 has no spare cells. netlist and logic change by design. clock_tree: the four new flops join existing leaves of the core_clk tree. placement: the 16 gates of the replaced logic are removed, which the item counts with moved cells, and the goal cells_moved holds every other start cell in place. base_layers: the new cells take free sites."

# ceilings derived from the netlist difference in ECO 1: error record overflow and read-clear, section Gate-level change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 166

[[fault]]
patch = "tests/cases/eco1_overflow_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_read_does_not_clear.patch"
fails = "bench"
