include = "signoff/vrf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vrf_top/1_synth.v"
def = "build/vrf_top/final.def"
gds = "build/vrf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]

[[macro]]
name = "vrf_lane"
lef = "build/vrf_lane/final/vrf_lane.lef"
gds = "build/vrf_lane/final.gds"
lib = { slow = "build/vrf_lane/final/vrf_lane_ss.lib", typical = "build/vrf_lane/final/vrf_lane_tt.lib", fast = "build/vrf_lane/final/vrf_lane_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the reserved bits of the command word are ignored, as the interface gives them
[[allow]]
what = "unread_input"
names = ["issue_cmd[48]", "issue_cmd[49]", "issue_cmd[50]", "issue_cmd[51]", "issue_cmd[52]", "issue_cmd[53]", "issue_cmd[54]", "issue_cmd[55]", "issue_cmd[56]", "issue_cmd[57]", "issue_cmd[58]", "issue_cmd[59]", "issue_cmd[60]", "issue_cmd[61]", "issue_cmd[62]", "issue_cmd[63]"]
reason = "bits 63 to 48 of issue_cmd are reserved and ignored (Bistort-VRF interface, Commands)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n"]
reason = "each lane catches the raw resets in vrf_sync stages of its own, checked at the lane's level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, each caught by a vrf_sync with an asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "request and acknowledge of the ring node's refresh handshake, through vrf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_counter*.hold_q"]
reason = "core counts held from the request until the acknowledge, taken on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the raw resets reach the same vrf_sync stages, which stay out of the chains"

# op_ready takes the writeback budget, as the interface gives it
[[timing.port]]
name = ["lane*_op_ready"]
modes = ["func"]
input_ns = [0.0, 0.410]

# the chains keep their shift share of the cycle in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# M9 points stand for the chip grid's bumps, VSS on every second strap from the
# west and VDD on the others, 50 um apart along each strap
[power]
# made by flow/power_sources.py from build/vrf_top/final.def
sources.VDD = [
  ["M9", 30.360, 20.530], ["M9", 30.360, 70.530], ["M9", 30.360, 120.530], ["M9", 30.360, 170.530], ["M9", 30.360, 220.530],
  ["M9", 30.360, 270.530], ["M9", 73.560, 20.530], ["M9", 73.560, 70.530], ["M9", 73.560, 120.530], ["M9", 73.560, 170.530],
  ["M9", 73.560, 220.530], ["M9", 73.560, 270.530], ["M9", 116.760, 20.530], ["M9", 116.760, 70.530], ["M9", 116.760, 120.530],
  ["M9", 116.760, 170.530], ["M9", 116.760, 220.530], ["M9", 116.760, 270.530], ["M9", 159.960, 20.530], ["M9", 159.960, 70.530],
  ["M9", 159.960, 120.530], ["M9", 159.960, 170.530], ["M9", 159.960, 220.530], ["M9", 159.960, 270.530], ["M9", 203.160, 20.530],
  ["M9", 203.160, 70.530], ["M9", 203.160, 120.530], ["M9", 203.160, 170.530], ["M9", 203.160, 220.530], ["M9", 203.160, 270.530],
  ["M9", 246.360, 20.530], ["M9", 246.360, 70.530], ["M9", 246.360, 120.530], ["M9", 246.360, 170.530], ["M9", 246.360, 220.530],
  ["M9", 246.360, 270.530], ["M9", 289.560, 20.530], ["M9", 289.560, 70.530], ["M9", 289.560, 120.530], ["M9", 289.560, 170.530],
  ["M9", 289.560, 220.530], ["M9", 289.560, 270.530], ["M9", 332.760, 20.530], ["M9", 332.760, 70.530], ["M9", 332.760, 120.530],
  ["M9", 332.760, 170.530], ["M9", 332.760, 220.530], ["M9", 332.760, 270.530], ["M9", 375.960, 20.530], ["M9", 375.960, 70.530],
  ["M9", 375.960, 120.530], ["M9", 375.960, 170.530], ["M9", 375.960, 220.530], ["M9", 375.960, 270.530],
]
sources.VSS = [
  ["M9", 6.160, 20.530], ["M9", 6.160, 70.530], ["M9", 6.160, 120.530], ["M9", 6.160, 170.530], ["M9", 6.160, 220.530],
  ["M9", 6.160, 270.530], ["M9", 49.360, 20.530], ["M9", 49.360, 70.530], ["M9", 49.360, 120.530], ["M9", 49.360, 170.530],
  ["M9", 49.360, 220.530], ["M9", 49.360, 270.530], ["M9", 92.560, 20.530], ["M9", 92.560, 70.530], ["M9", 92.560, 120.530],
  ["M9", 92.560, 170.530], ["M9", 92.560, 220.530], ["M9", 92.560, 270.530], ["M9", 135.760, 20.530], ["M9", 135.760, 70.530],
  ["M9", 135.760, 120.530], ["M9", 135.760, 170.530], ["M9", 135.760, 220.530], ["M9", 135.760, 270.530], ["M9", 178.960, 20.530],
  ["M9", 178.960, 70.530], ["M9", 178.960, 120.530], ["M9", 178.960, 170.530], ["M9", 178.960, 220.530], ["M9", 178.960, 270.530],
  ["M9", 222.160, 20.530], ["M9", 222.160, 70.530], ["M9", 222.160, 120.530], ["M9", 222.160, 170.530], ["M9", 222.160, 220.530],
  ["M9", 222.160, 270.530], ["M9", 265.360, 20.530], ["M9", 265.360, 70.530], ["M9", 265.360, 120.530], ["M9", 265.360, 170.530],
  ["M9", 265.360, 220.530], ["M9", 265.360, 270.530], ["M9", 308.560, 20.530], ["M9", 308.560, 70.530], ["M9", 308.560, 120.530],
  ["M9", 308.560, 170.530], ["M9", 308.560, 220.530], ["M9", 308.560, 270.530], ["M9", 351.760, 20.530], ["M9", 351.760, 70.530],
  ["M9", 351.760, 120.530], ["M9", 351.760, 170.530], ["M9", 351.760, 220.530], ["M9", 351.760, 270.530],
]
