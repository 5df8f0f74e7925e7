include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/vrf_top/1_synth.v"
def = "build/vrf_top/final.def"
gds = "build/vrf_top/final.gds"

[[macro]]
name = "vrf_lane"
lef = "build/vrf_lane/final/vrf_lane.lef"
gds = "build/vrf_lane/final.gds"
lib = { slow = "build/vrf_lane/final/vrf_lane_ss.lib", typical = "build/vrf_lane/final/vrf_lane_tt.lib", fast = "build/vrf_lane/final/vrf_lane_ff.lib" }
