include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.common.toml"]
design = "build/eco2/src/vrf_top.json"
patience = 3

[files]
synth = "build/eco2/vrf_top/1_synth.v"
def = "build/eco2/vrf_top/final.def"
gds = "build/eco2/vrf_top/final.gds"

[[macro]]
name = "vrf_lane"
lef = "build/eco2/vrf_lane/final/vrf_lane.lef"
gds = "build/eco2/vrf_lane/final.gds"
lib = { slow = "build/eco2/vrf_lane/final/vrf_lane_ss.lib", typical = "build/eco2/vrf_lane/final/vrf_lane_tt.lib", fast = "build/eco2/vrf_lane/final/vrf_lane_ff.lib" }
report = "build/signoff/vrf_lane_eco1/report.json"

# the top is laid out again from the patched sources, on release 1.2's floorplan
[frozen]
start = "build/vrf_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 2 changes the spine's logic, and the top is laid out again by the release's flow on the same floorplan and pin placement. netlist, logic, clock_tree, placement and base_layers change with the new synthesis."

[[fault]]
patch = "tests/cases/eco2_fetch_beside_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco2_fetch_beside_before_only.patch"
fails = "bench"
