include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.common.toml"]
design = "build/eco1/src/vrf_top.json"
patience = 3

[files]
synth = "build/eco1/vrf_top/1_synth.v"
def = "build/eco1/vrf_top/final.def"
gds = "build/eco1/vrf_top/final.gds"

[[macro]]
name = "vrf_lane"
lef = "build/eco1/vrf_lane/final/vrf_lane.lef"
gds = "build/eco1/vrf_lane/final.gds"
lib = { slow = "build/eco1/vrf_lane/final/vrf_lane_ss.lib", typical = "build/eco1/vrf_lane/final/vrf_lane_tt.lib", fast = "build/eco1/vrf_lane/final/vrf_lane_ff.lib" }
report = "build/signoff/vrf_lane_eco1/report.json"

# the top's layout is release 1.2's, with the ECO lane merged in
[frozen]
start = "build/vrf_top/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[fault]]
patch = "tests/cases/eco1_overflow_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_read_does_not_clear.patch"
fails = "bench"
