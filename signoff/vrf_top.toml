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

[[coverage.exclude]]
module = "vrf_spine_xbar"
text = ["default: begin"]
reason = "the op case under beat[5].valid: the sequencer sets a beat's valid only for slide up, slide down, gather and compress, and beat[5] is that beat four registers later, each cleared by reset, so no valid beat carries another op"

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
# west and VDD on the others, 50 um apart along each strap, each bump as five
# points over its 16 um pad
[power]
# made by flow/power_sources.py from build/vrf_top/final.def
sources.VDD = [
  ["M9", 30.360, 12.530], ["M9", 30.360, 16.530], ["M9", 30.360, 20.530], ["M9", 30.360, 24.530], ["M9", 30.360, 28.530],
  ["M9", 30.360, 62.530], ["M9", 30.360, 66.530], ["M9", 30.360, 70.530], ["M9", 30.360, 74.530], ["M9", 30.360, 78.530],
  ["M9", 30.360, 112.530], ["M9", 30.360, 116.530], ["M9", 30.360, 120.530], ["M9", 30.360, 124.530], ["M9", 30.360, 128.530],
  ["M9", 30.360, 162.530], ["M9", 30.360, 166.530], ["M9", 30.360, 170.530], ["M9", 30.360, 174.530], ["M9", 30.360, 178.530],
  ["M9", 30.360, 212.530], ["M9", 30.360, 216.530], ["M9", 30.360, 220.530], ["M9", 30.360, 224.530], ["M9", 30.360, 228.530],
  ["M9", 30.360, 262.530], ["M9", 30.360, 266.530], ["M9", 30.360, 270.530], ["M9", 30.360, 274.530], ["M9", 30.360, 278.530],
  ["M9", 73.560, 12.530], ["M9", 73.560, 16.530], ["M9", 73.560, 20.530], ["M9", 73.560, 24.530], ["M9", 73.560, 28.530],
  ["M9", 73.560, 62.530], ["M9", 73.560, 66.530], ["M9", 73.560, 70.530], ["M9", 73.560, 74.530], ["M9", 73.560, 78.530],
  ["M9", 73.560, 112.530], ["M9", 73.560, 116.530], ["M9", 73.560, 120.530], ["M9", 73.560, 124.530], ["M9", 73.560, 128.530],
  ["M9", 73.560, 162.530], ["M9", 73.560, 166.530], ["M9", 73.560, 170.530], ["M9", 73.560, 174.530], ["M9", 73.560, 178.530],
  ["M9", 73.560, 212.530], ["M9", 73.560, 216.530], ["M9", 73.560, 220.530], ["M9", 73.560, 224.530], ["M9", 73.560, 228.530],
  ["M9", 73.560, 262.530], ["M9", 73.560, 266.530], ["M9", 73.560, 270.530], ["M9", 73.560, 274.530], ["M9", 73.560, 278.530],
  ["M9", 116.760, 12.530], ["M9", 116.760, 16.530], ["M9", 116.760, 20.530], ["M9", 116.760, 24.530], ["M9", 116.760, 28.530],
  ["M9", 116.760, 62.530], ["M9", 116.760, 66.530], ["M9", 116.760, 70.530], ["M9", 116.760, 74.530], ["M9", 116.760, 78.530],
  ["M9", 116.760, 112.530], ["M9", 116.760, 116.530], ["M9", 116.760, 120.530], ["M9", 116.760, 124.530], ["M9", 116.760, 128.530],
  ["M9", 116.760, 162.530], ["M9", 116.760, 166.530], ["M9", 116.760, 170.530], ["M9", 116.760, 174.530], ["M9", 116.760, 178.530],
  ["M9", 116.760, 212.530], ["M9", 116.760, 216.530], ["M9", 116.760, 220.530], ["M9", 116.760, 224.530], ["M9", 116.760, 228.530],
  ["M9", 116.760, 262.530], ["M9", 116.760, 266.530], ["M9", 116.760, 270.530], ["M9", 116.760, 274.530], ["M9", 116.760, 278.530],
  ["M9", 159.960, 12.530], ["M9", 159.960, 16.530], ["M9", 159.960, 20.530], ["M9", 159.960, 24.530], ["M9", 159.960, 28.530],
  ["M9", 159.960, 62.530], ["M9", 159.960, 66.530], ["M9", 159.960, 70.530], ["M9", 159.960, 74.530], ["M9", 159.960, 78.530],
  ["M9", 159.960, 112.530], ["M9", 159.960, 116.530], ["M9", 159.960, 120.530], ["M9", 159.960, 124.530], ["M9", 159.960, 128.530],
  ["M9", 159.960, 162.530], ["M9", 159.960, 166.530], ["M9", 159.960, 170.530], ["M9", 159.960, 174.530], ["M9", 159.960, 178.530],
  ["M9", 159.960, 212.530], ["M9", 159.960, 216.530], ["M9", 159.960, 220.530], ["M9", 159.960, 224.530], ["M9", 159.960, 228.530],
  ["M9", 159.960, 262.530], ["M9", 159.960, 266.530], ["M9", 159.960, 270.530], ["M9", 159.960, 274.530], ["M9", 159.960, 278.530],
  ["M9", 203.160, 12.530], ["M9", 203.160, 16.530], ["M9", 203.160, 20.530], ["M9", 203.160, 24.530], ["M9", 203.160, 28.530],
  ["M9", 203.160, 62.530], ["M9", 203.160, 66.530], ["M9", 203.160, 70.530], ["M9", 203.160, 74.530], ["M9", 203.160, 78.530],
  ["M9", 203.160, 112.530], ["M9", 203.160, 116.530], ["M9", 203.160, 120.530], ["M9", 203.160, 124.530], ["M9", 203.160, 128.530],
  ["M9", 203.160, 162.530], ["M9", 203.160, 166.530], ["M9", 203.160, 170.530], ["M9", 203.160, 174.530], ["M9", 203.160, 178.530],
  ["M9", 203.160, 212.530], ["M9", 203.160, 216.530], ["M9", 203.160, 220.530], ["M9", 203.160, 224.530], ["M9", 203.160, 228.530],
  ["M9", 203.160, 262.530], ["M9", 203.160, 266.530], ["M9", 203.160, 270.530], ["M9", 203.160, 274.530], ["M9", 203.160, 278.530],
  ["M9", 246.360, 12.530], ["M9", 246.360, 16.530], ["M9", 246.360, 20.530], ["M9", 246.360, 24.530], ["M9", 246.360, 28.530],
  ["M9", 246.360, 62.530], ["M9", 246.360, 66.530], ["M9", 246.360, 70.530], ["M9", 246.360, 74.530], ["M9", 246.360, 78.530],
  ["M9", 246.360, 112.530], ["M9", 246.360, 116.530], ["M9", 246.360, 120.530], ["M9", 246.360, 124.530], ["M9", 246.360, 128.530],
  ["M9", 246.360, 162.530], ["M9", 246.360, 166.530], ["M9", 246.360, 170.530], ["M9", 246.360, 174.530], ["M9", 246.360, 178.530],
  ["M9", 246.360, 212.530], ["M9", 246.360, 216.530], ["M9", 246.360, 220.530], ["M9", 246.360, 224.530], ["M9", 246.360, 228.530],
  ["M9", 246.360, 262.530], ["M9", 246.360, 266.530], ["M9", 246.360, 270.530], ["M9", 246.360, 274.530], ["M9", 246.360, 278.530],
  ["M9", 289.560, 12.530], ["M9", 289.560, 16.530], ["M9", 289.560, 20.530], ["M9", 289.560, 24.530], ["M9", 289.560, 28.530],
  ["M9", 289.560, 62.530], ["M9", 289.560, 66.530], ["M9", 289.560, 70.530], ["M9", 289.560, 74.530], ["M9", 289.560, 78.530],
  ["M9", 289.560, 112.530], ["M9", 289.560, 116.530], ["M9", 289.560, 120.530], ["M9", 289.560, 124.530], ["M9", 289.560, 128.530],
  ["M9", 289.560, 162.530], ["M9", 289.560, 166.530], ["M9", 289.560, 170.530], ["M9", 289.560, 174.530], ["M9", 289.560, 178.530],
  ["M9", 289.560, 212.530], ["M9", 289.560, 216.530], ["M9", 289.560, 220.530], ["M9", 289.560, 224.530], ["M9", 289.560, 228.530],
  ["M9", 289.560, 262.530], ["M9", 289.560, 266.530], ["M9", 289.560, 270.530], ["M9", 289.560, 274.530], ["M9", 289.560, 278.530],
  ["M9", 332.760, 12.530], ["M9", 332.760, 16.530], ["M9", 332.760, 20.530], ["M9", 332.760, 24.530], ["M9", 332.760, 28.530],
  ["M9", 332.760, 62.530], ["M9", 332.760, 66.530], ["M9", 332.760, 70.530], ["M9", 332.760, 74.530], ["M9", 332.760, 78.530],
  ["M9", 332.760, 112.530], ["M9", 332.760, 116.530], ["M9", 332.760, 120.530], ["M9", 332.760, 124.530], ["M9", 332.760, 128.530],
  ["M9", 332.760, 162.530], ["M9", 332.760, 166.530], ["M9", 332.760, 170.530], ["M9", 332.760, 174.530], ["M9", 332.760, 178.530],
  ["M9", 332.760, 212.530], ["M9", 332.760, 216.530], ["M9", 332.760, 220.530], ["M9", 332.760, 224.530], ["M9", 332.760, 228.530],
  ["M9", 332.760, 262.530], ["M9", 332.760, 266.530], ["M9", 332.760, 270.530], ["M9", 332.760, 274.530], ["M9", 332.760, 278.530],
  ["M9", 375.960, 12.530], ["M9", 375.960, 16.530], ["M9", 375.960, 20.530], ["M9", 375.960, 24.530], ["M9", 375.960, 28.530],
  ["M9", 375.960, 62.530], ["M9", 375.960, 66.530], ["M9", 375.960, 70.530], ["M9", 375.960, 74.530], ["M9", 375.960, 78.530],
  ["M9", 375.960, 112.530], ["M9", 375.960, 116.530], ["M9", 375.960, 120.530], ["M9", 375.960, 124.530], ["M9", 375.960, 128.530],
  ["M9", 375.960, 162.530], ["M9", 375.960, 166.530], ["M9", 375.960, 170.530], ["M9", 375.960, 174.530], ["M9", 375.960, 178.530],
  ["M9", 375.960, 212.530], ["M9", 375.960, 216.530], ["M9", 375.960, 220.530], ["M9", 375.960, 224.530], ["M9", 375.960, 228.530],
  ["M9", 375.960, 262.530], ["M9", 375.960, 266.530], ["M9", 375.960, 270.530], ["M9", 375.960, 274.530], ["M9", 375.960, 278.530],
]
sources.VSS = [
  ["M9", 6.160, 12.530], ["M9", 6.160, 16.530], ["M9", 6.160, 20.530], ["M9", 6.160, 24.530], ["M9", 6.160, 28.530],
  ["M9", 6.160, 62.530], ["M9", 6.160, 66.530], ["M9", 6.160, 70.530], ["M9", 6.160, 74.530], ["M9", 6.160, 78.530],
  ["M9", 6.160, 112.530], ["M9", 6.160, 116.530], ["M9", 6.160, 120.530], ["M9", 6.160, 124.530], ["M9", 6.160, 128.530],
  ["M9", 6.160, 162.530], ["M9", 6.160, 166.530], ["M9", 6.160, 170.530], ["M9", 6.160, 174.530], ["M9", 6.160, 178.530],
  ["M9", 6.160, 212.530], ["M9", 6.160, 216.530], ["M9", 6.160, 220.530], ["M9", 6.160, 224.530], ["M9", 6.160, 228.530],
  ["M9", 6.160, 262.530], ["M9", 6.160, 266.530], ["M9", 6.160, 270.530], ["M9", 6.160, 274.530], ["M9", 6.160, 278.530],
  ["M9", 49.360, 12.530], ["M9", 49.360, 16.530], ["M9", 49.360, 20.530], ["M9", 49.360, 24.530], ["M9", 49.360, 28.530],
  ["M9", 49.360, 62.530], ["M9", 49.360, 66.530], ["M9", 49.360, 70.530], ["M9", 49.360, 74.530], ["M9", 49.360, 78.530],
  ["M9", 49.360, 112.530], ["M9", 49.360, 116.530], ["M9", 49.360, 120.530], ["M9", 49.360, 124.530], ["M9", 49.360, 128.530],
  ["M9", 49.360, 162.530], ["M9", 49.360, 166.530], ["M9", 49.360, 170.530], ["M9", 49.360, 174.530], ["M9", 49.360, 178.530],
  ["M9", 49.360, 212.530], ["M9", 49.360, 216.530], ["M9", 49.360, 220.530], ["M9", 49.360, 224.530], ["M9", 49.360, 228.530],
  ["M9", 49.360, 262.530], ["M9", 49.360, 266.530], ["M9", 49.360, 270.530], ["M9", 49.360, 274.530], ["M9", 49.360, 278.530],
  ["M9", 92.560, 12.530], ["M9", 92.560, 16.530], ["M9", 92.560, 20.530], ["M9", 92.560, 24.530], ["M9", 92.560, 28.530],
  ["M9", 92.560, 62.530], ["M9", 92.560, 66.530], ["M9", 92.560, 70.530], ["M9", 92.560, 74.530], ["M9", 92.560, 78.530],
  ["M9", 92.560, 112.530], ["M9", 92.560, 116.530], ["M9", 92.560, 120.530], ["M9", 92.560, 124.530], ["M9", 92.560, 128.530],
  ["M9", 92.560, 162.530], ["M9", 92.560, 166.530], ["M9", 92.560, 170.530], ["M9", 92.560, 174.530], ["M9", 92.560, 178.530],
  ["M9", 92.560, 212.530], ["M9", 92.560, 216.530], ["M9", 92.560, 220.530], ["M9", 92.560, 224.530], ["M9", 92.560, 228.530],
  ["M9", 92.560, 262.530], ["M9", 92.560, 266.530], ["M9", 92.560, 270.530], ["M9", 92.560, 274.530], ["M9", 92.560, 278.530],
  ["M9", 135.760, 12.530], ["M9", 135.760, 16.530], ["M9", 135.760, 20.530], ["M9", 135.760, 24.530], ["M9", 135.760, 28.530],
  ["M9", 135.760, 62.530], ["M9", 135.760, 66.530], ["M9", 135.760, 70.530], ["M9", 135.760, 74.530], ["M9", 135.760, 78.530],
  ["M9", 135.760, 112.530], ["M9", 135.760, 116.530], ["M9", 135.760, 120.530], ["M9", 135.760, 124.530], ["M9", 135.760, 128.530],
  ["M9", 135.760, 162.530], ["M9", 135.760, 166.530], ["M9", 135.760, 170.530], ["M9", 135.760, 174.530], ["M9", 135.760, 178.530],
  ["M9", 135.760, 212.530], ["M9", 135.760, 216.530], ["M9", 135.760, 220.530], ["M9", 135.760, 224.530], ["M9", 135.760, 228.530],
  ["M9", 135.760, 262.530], ["M9", 135.760, 266.530], ["M9", 135.760, 270.530], ["M9", 135.760, 274.530], ["M9", 135.760, 278.530],
  ["M9", 178.960, 12.530], ["M9", 178.960, 16.530], ["M9", 178.960, 20.530], ["M9", 178.960, 24.530], ["M9", 178.960, 28.530],
  ["M9", 178.960, 62.530], ["M9", 178.960, 66.530], ["M9", 178.960, 70.530], ["M9", 178.960, 74.530], ["M9", 178.960, 78.530],
  ["M9", 178.960, 112.530], ["M9", 178.960, 116.530], ["M9", 178.960, 120.530], ["M9", 178.960, 124.530], ["M9", 178.960, 128.530],
  ["M9", 178.960, 162.530], ["M9", 178.960, 166.530], ["M9", 178.960, 170.530], ["M9", 178.960, 174.530], ["M9", 178.960, 178.530],
  ["M9", 178.960, 212.530], ["M9", 178.960, 216.530], ["M9", 178.960, 220.530], ["M9", 178.960, 224.530], ["M9", 178.960, 228.530],
  ["M9", 178.960, 262.530], ["M9", 178.960, 266.530], ["M9", 178.960, 270.530], ["M9", 178.960, 274.530], ["M9", 178.960, 278.530],
  ["M9", 222.160, 12.530], ["M9", 222.160, 16.530], ["M9", 222.160, 20.530], ["M9", 222.160, 24.530], ["M9", 222.160, 28.530],
  ["M9", 222.160, 62.530], ["M9", 222.160, 66.530], ["M9", 222.160, 70.530], ["M9", 222.160, 74.530], ["M9", 222.160, 78.530],
  ["M9", 222.160, 112.530], ["M9", 222.160, 116.530], ["M9", 222.160, 120.530], ["M9", 222.160, 124.530], ["M9", 222.160, 128.530],
  ["M9", 222.160, 162.530], ["M9", 222.160, 166.530], ["M9", 222.160, 170.530], ["M9", 222.160, 174.530], ["M9", 222.160, 178.530],
  ["M9", 222.160, 212.530], ["M9", 222.160, 216.530], ["M9", 222.160, 220.530], ["M9", 222.160, 224.530], ["M9", 222.160, 228.530],
  ["M9", 222.160, 262.530], ["M9", 222.160, 266.530], ["M9", 222.160, 270.530], ["M9", 222.160, 274.530], ["M9", 222.160, 278.530],
  ["M9", 265.360, 12.530], ["M9", 265.360, 16.530], ["M9", 265.360, 20.530], ["M9", 265.360, 24.530], ["M9", 265.360, 28.530],
  ["M9", 265.360, 62.530], ["M9", 265.360, 66.530], ["M9", 265.360, 70.530], ["M9", 265.360, 74.530], ["M9", 265.360, 78.530],
  ["M9", 265.360, 112.530], ["M9", 265.360, 116.530], ["M9", 265.360, 120.530], ["M9", 265.360, 124.530], ["M9", 265.360, 128.530],
  ["M9", 265.360, 162.530], ["M9", 265.360, 166.530], ["M9", 265.360, 170.530], ["M9", 265.360, 174.530], ["M9", 265.360, 178.530],
  ["M9", 265.360, 212.530], ["M9", 265.360, 216.530], ["M9", 265.360, 220.530], ["M9", 265.360, 224.530], ["M9", 265.360, 228.530],
  ["M9", 265.360, 262.530], ["M9", 265.360, 266.530], ["M9", 265.360, 270.530], ["M9", 265.360, 274.530], ["M9", 265.360, 278.530],
  ["M9", 308.560, 12.530], ["M9", 308.560, 16.530], ["M9", 308.560, 20.530], ["M9", 308.560, 24.530], ["M9", 308.560, 28.530],
  ["M9", 308.560, 62.530], ["M9", 308.560, 66.530], ["M9", 308.560, 70.530], ["M9", 308.560, 74.530], ["M9", 308.560, 78.530],
  ["M9", 308.560, 112.530], ["M9", 308.560, 116.530], ["M9", 308.560, 120.530], ["M9", 308.560, 124.530], ["M9", 308.560, 128.530],
  ["M9", 308.560, 162.530], ["M9", 308.560, 166.530], ["M9", 308.560, 170.530], ["M9", 308.560, 174.530], ["M9", 308.560, 178.530],
  ["M9", 308.560, 212.530], ["M9", 308.560, 216.530], ["M9", 308.560, 220.530], ["M9", 308.560, 224.530], ["M9", 308.560, 228.530],
  ["M9", 308.560, 262.530], ["M9", 308.560, 266.530], ["M9", 308.560, 270.530], ["M9", 308.560, 274.530], ["M9", 308.560, 278.530],
  ["M9", 351.760, 12.530], ["M9", 351.760, 16.530], ["M9", 351.760, 20.530], ["M9", 351.760, 24.530], ["M9", 351.760, 28.530],
  ["M9", 351.760, 62.530], ["M9", 351.760, 66.530], ["M9", 351.760, 70.530], ["M9", 351.760, 74.530], ["M9", 351.760, 78.530],
  ["M9", 351.760, 112.530], ["M9", 351.760, 116.530], ["M9", 351.760, 120.530], ["M9", 351.760, 124.530], ["M9", 351.760, 128.530],
  ["M9", 351.760, 162.530], ["M9", 351.760, 166.530], ["M9", 351.760, 170.530], ["M9", 351.760, 174.530], ["M9", 351.760, 178.530],
  ["M9", 351.760, 212.530], ["M9", 351.760, 216.530], ["M9", 351.760, 220.530], ["M9", 351.760, 224.530], ["M9", 351.760, 228.530],
  ["M9", 351.760, 262.530], ["M9", 351.760, 266.530], ["M9", 351.760, 270.530], ["M9", 351.760, 274.530], ["M9", 351.760, 278.530],
]
