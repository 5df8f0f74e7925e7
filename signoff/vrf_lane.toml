include = ["signoff/vrf_lane.limits.toml", "signoff/vrf_lane.common.toml"]
design = "designs/vrf_lane.json"

[files]
synth = "build/vrf_lane/1_synth.v"
def = "build/vrf_lane/final.def"
gds = "build/vrf_lane/final.gds"
