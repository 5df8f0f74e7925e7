include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.common.toml"]
design = "build/eco3/src/vrf_top.json"
patience = 3

[files]
synth = "build/eco3/vrf_top/1_synth.v"
def = "build/eco3/vrf_top/final.def"
gds = "build/eco3/vrf_top/final.gds"

[[macro]]
name = "vrf_lane"
lef = "build/eco3/vrf_lane/final/vrf_lane.lef"
gds = "build/eco3/vrf_lane/final.gds"
lib = { slow = "build/eco3/vrf_lane/final/vrf_lane_ss.lib", typical = "build/eco3/vrf_lane/final/vrf_lane_tt.lib", fast = "build/eco3/vrf_lane/final/vrf_lane_ff.lib" }
report = "build/signoff/vrf_lane_eco1/report.json"

# the top is laid out again from the patched sources, on release 1.2's floorplan
[frozen]
start = "build/vrf_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 3 changes the spine's logic, and the top is laid out again by the release's flow on the same floorplan and pin placement. netlist, logic, clock_tree, placement and base_layers change with the new synthesis."

[[fault]]
patch = "tests/cases/eco3_fetch_beside_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_beside_from_beat_2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_beside_to_beat_31.patch"
fails = "bench"
