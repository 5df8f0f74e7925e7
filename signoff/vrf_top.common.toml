[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]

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

# the crossbar's op default under beat[5].valid stays uncovered, since a beat is
# valid only for slides, gathers and compresses. It has no exclusion, because one
# by its text would also drop the reachable 64-bit arm of the gather's
# element-width case, whose line is the same.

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

# M9 points stand for the chip grid's bumps: a VSS and a VDD column every 43.2 um,
# half a column apart, bumps 50 um apart along each strap, each bump as five
# points over its 16 um pad
[power]
# made by flow/power_sources.py from build/vrf_top/final.def
sources.VDD = [
  ["M9", 29.360, 12.530], ["M9", 29.360, 16.530], ["M9", 29.360, 20.530], ["M9", 29.360, 24.530], ["M9", 29.360, 28.530],
  ["M9", 29.360, 62.530], ["M9", 29.360, 66.530], ["M9", 29.360, 70.530], ["M9", 29.360, 74.530], ["M9", 29.360, 78.530],
  ["M9", 29.360, 112.530], ["M9", 29.360, 116.530], ["M9", 29.360, 120.530], ["M9", 29.360, 124.530], ["M9", 29.360, 128.530],
  ["M9", 29.360, 162.530], ["M9", 29.360, 166.530], ["M9", 29.360, 170.530], ["M9", 29.360, 174.530], ["M9", 29.360, 178.530],
  ["M9", 29.360, 212.530], ["M9", 29.360, 216.530], ["M9", 29.360, 220.530], ["M9", 29.360, 224.530], ["M9", 29.360, 228.530],
  ["M9", 29.360, 262.530], ["M9", 29.360, 266.530], ["M9", 29.360, 270.530], ["M9", 29.360, 274.530], ["M9", 29.360, 278.530],
  ["M9", 72.560, 12.530], ["M9", 72.560, 16.530], ["M9", 72.560, 20.530], ["M9", 72.560, 24.530], ["M9", 72.560, 28.530],
  ["M9", 72.560, 62.530], ["M9", 72.560, 66.530], ["M9", 72.560, 70.530], ["M9", 72.560, 74.530], ["M9", 72.560, 78.530],
  ["M9", 72.560, 112.530], ["M9", 72.560, 116.530], ["M9", 72.560, 120.530], ["M9", 72.560, 124.530], ["M9", 72.560, 128.530],
  ["M9", 72.560, 162.530], ["M9", 72.560, 166.530], ["M9", 72.560, 170.530], ["M9", 72.560, 174.530], ["M9", 72.560, 178.530],
  ["M9", 72.560, 212.530], ["M9", 72.560, 216.530], ["M9", 72.560, 220.530], ["M9", 72.560, 224.530], ["M9", 72.560, 228.530],
  ["M9", 72.560, 262.530], ["M9", 72.560, 266.530], ["M9", 72.560, 270.530], ["M9", 72.560, 274.530], ["M9", 72.560, 278.530],
  ["M9", 115.760, 12.530], ["M9", 115.760, 16.530], ["M9", 115.760, 20.530], ["M9", 115.760, 24.530], ["M9", 115.760, 28.530],
  ["M9", 115.760, 62.530], ["M9", 115.760, 66.530], ["M9", 115.760, 70.530], ["M9", 115.760, 74.530], ["M9", 115.760, 78.530],
  ["M9", 115.760, 112.530], ["M9", 115.760, 116.530], ["M9", 115.760, 120.530], ["M9", 115.760, 124.530], ["M9", 115.760, 128.530],
  ["M9", 115.760, 162.530], ["M9", 115.760, 166.530], ["M9", 115.760, 170.530], ["M9", 115.760, 174.530], ["M9", 115.760, 178.530],
  ["M9", 115.760, 212.530], ["M9", 115.760, 216.530], ["M9", 115.760, 220.530], ["M9", 115.760, 224.530], ["M9", 115.760, 228.530],
  ["M9", 115.760, 262.530], ["M9", 115.760, 266.530], ["M9", 115.760, 270.530], ["M9", 115.760, 274.530], ["M9", 115.760, 278.530],
  ["M9", 158.960, 12.530], ["M9", 158.960, 16.530], ["M9", 158.960, 20.530], ["M9", 158.960, 24.530], ["M9", 158.960, 28.530],
  ["M9", 158.960, 62.530], ["M9", 158.960, 66.530], ["M9", 158.960, 70.530], ["M9", 158.960, 74.530], ["M9", 158.960, 78.530],
  ["M9", 158.960, 112.530], ["M9", 158.960, 116.530], ["M9", 158.960, 120.530], ["M9", 158.960, 124.530], ["M9", 158.960, 128.530],
  ["M9", 158.960, 162.530], ["M9", 158.960, 166.530], ["M9", 158.960, 170.530], ["M9", 158.960, 174.530], ["M9", 158.960, 178.530],
  ["M9", 158.960, 212.530], ["M9", 158.960, 216.530], ["M9", 158.960, 220.530], ["M9", 158.960, 224.530], ["M9", 158.960, 228.530],
  ["M9", 158.960, 262.530], ["M9", 158.960, 266.530], ["M9", 158.960, 270.530], ["M9", 158.960, 274.530], ["M9", 158.960, 278.530],
  ["M9", 202.160, 12.530], ["M9", 202.160, 16.530], ["M9", 202.160, 20.530], ["M9", 202.160, 24.530], ["M9", 202.160, 28.530],
  ["M9", 202.160, 62.530], ["M9", 202.160, 66.530], ["M9", 202.160, 70.530], ["M9", 202.160, 74.530], ["M9", 202.160, 78.530],
  ["M9", 202.160, 112.530], ["M9", 202.160, 116.530], ["M9", 202.160, 120.530], ["M9", 202.160, 124.530], ["M9", 202.160, 128.530],
  ["M9", 202.160, 162.530], ["M9", 202.160, 166.530], ["M9", 202.160, 170.530], ["M9", 202.160, 174.530], ["M9", 202.160, 178.530],
  ["M9", 202.160, 212.530], ["M9", 202.160, 216.530], ["M9", 202.160, 220.530], ["M9", 202.160, 224.530], ["M9", 202.160, 228.530],
  ["M9", 202.160, 262.530], ["M9", 202.160, 266.530], ["M9", 202.160, 270.530], ["M9", 202.160, 274.530], ["M9", 202.160, 278.530],
  ["M9", 245.360, 12.530], ["M9", 245.360, 16.530], ["M9", 245.360, 20.530], ["M9", 245.360, 24.530], ["M9", 245.360, 28.530],
  ["M9", 245.360, 62.530], ["M9", 245.360, 66.530], ["M9", 245.360, 70.530], ["M9", 245.360, 74.530], ["M9", 245.360, 78.530],
  ["M9", 245.360, 112.530], ["M9", 245.360, 116.530], ["M9", 245.360, 120.530], ["M9", 245.360, 124.530], ["M9", 245.360, 128.530],
  ["M9", 245.360, 162.530], ["M9", 245.360, 166.530], ["M9", 245.360, 170.530], ["M9", 245.360, 174.530], ["M9", 245.360, 178.530],
  ["M9", 245.360, 212.530], ["M9", 245.360, 216.530], ["M9", 245.360, 220.530], ["M9", 245.360, 224.530], ["M9", 245.360, 228.530],
  ["M9", 245.360, 262.530], ["M9", 245.360, 266.530], ["M9", 245.360, 270.530], ["M9", 245.360, 274.530], ["M9", 245.360, 278.530],
  ["M9", 288.560, 12.530], ["M9", 288.560, 16.530], ["M9", 288.560, 20.530], ["M9", 288.560, 24.530], ["M9", 288.560, 28.530],
  ["M9", 288.560, 62.530], ["M9", 288.560, 66.530], ["M9", 288.560, 70.530], ["M9", 288.560, 74.530], ["M9", 288.560, 78.530],
  ["M9", 288.560, 112.530], ["M9", 288.560, 116.530], ["M9", 288.560, 120.530], ["M9", 288.560, 124.530], ["M9", 288.560, 128.530],
  ["M9", 288.560, 162.530], ["M9", 288.560, 166.530], ["M9", 288.560, 170.530], ["M9", 288.560, 174.530], ["M9", 288.560, 178.530],
  ["M9", 288.560, 212.530], ["M9", 288.560, 216.530], ["M9", 288.560, 220.530], ["M9", 288.560, 224.530], ["M9", 288.560, 228.530],
  ["M9", 288.560, 262.530], ["M9", 288.560, 266.530], ["M9", 288.560, 270.530], ["M9", 288.560, 274.530], ["M9", 288.560, 278.530],
  ["M9", 331.760, 12.530], ["M9", 331.760, 16.530], ["M9", 331.760, 20.530], ["M9", 331.760, 24.530], ["M9", 331.760, 28.530],
  ["M9", 331.760, 62.530], ["M9", 331.760, 66.530], ["M9", 331.760, 70.530], ["M9", 331.760, 74.530], ["M9", 331.760, 78.530],
  ["M9", 331.760, 112.530], ["M9", 331.760, 116.530], ["M9", 331.760, 120.530], ["M9", 331.760, 124.530], ["M9", 331.760, 128.530],
  ["M9", 331.760, 162.530], ["M9", 331.760, 166.530], ["M9", 331.760, 170.530], ["M9", 331.760, 174.530], ["M9", 331.760, 178.530],
  ["M9", 331.760, 212.530], ["M9", 331.760, 216.530], ["M9", 331.760, 220.530], ["M9", 331.760, 224.530], ["M9", 331.760, 228.530],
  ["M9", 331.760, 262.530], ["M9", 331.760, 266.530], ["M9", 331.760, 270.530], ["M9", 331.760, 274.530], ["M9", 331.760, 278.530],
  ["M9", 374.960, 12.530], ["M9", 374.960, 16.530], ["M9", 374.960, 20.530], ["M9", 374.960, 24.530], ["M9", 374.960, 28.530],
  ["M9", 374.960, 62.530], ["M9", 374.960, 66.530], ["M9", 374.960, 70.530], ["M9", 374.960, 74.530], ["M9", 374.960, 78.530],
  ["M9", 374.960, 112.530], ["M9", 374.960, 116.530], ["M9", 374.960, 120.530], ["M9", 374.960, 124.530], ["M9", 374.960, 128.530],
  ["M9", 374.960, 162.530], ["M9", 374.960, 166.530], ["M9", 374.960, 170.530], ["M9", 374.960, 174.530], ["M9", 374.960, 178.530],
  ["M9", 374.960, 212.530], ["M9", 374.960, 216.530], ["M9", 374.960, 220.530], ["M9", 374.960, 224.530], ["M9", 374.960, 228.530],
  ["M9", 374.960, 262.530], ["M9", 374.960, 266.530], ["M9", 374.960, 270.530], ["M9", 374.960, 274.530], ["M9", 374.960, 278.530],
]
sources.VSS = [
  ["M9", 4.760, 12.530], ["M9", 4.760, 16.530], ["M9", 4.760, 20.530], ["M9", 4.760, 24.530], ["M9", 4.760, 28.530],
  ["M9", 4.760, 62.530], ["M9", 4.760, 66.530], ["M9", 4.760, 70.530], ["M9", 4.760, 74.530], ["M9", 4.760, 78.530],
  ["M9", 4.760, 112.530], ["M9", 4.760, 116.530], ["M9", 4.760, 120.530], ["M9", 4.760, 124.530], ["M9", 4.760, 128.530],
  ["M9", 4.760, 162.530], ["M9", 4.760, 166.530], ["M9", 4.760, 170.530], ["M9", 4.760, 174.530], ["M9", 4.760, 178.530],
  ["M9", 4.760, 212.530], ["M9", 4.760, 216.530], ["M9", 4.760, 220.530], ["M9", 4.760, 224.530], ["M9", 4.760, 228.530],
  ["M9", 4.760, 262.530], ["M9", 4.760, 266.530], ["M9", 4.760, 270.530], ["M9", 4.760, 274.530], ["M9", 4.760, 278.530],
  ["M9", 47.960, 12.530], ["M9", 47.960, 16.530], ["M9", 47.960, 20.530], ["M9", 47.960, 24.530], ["M9", 47.960, 28.530],
  ["M9", 47.960, 62.530], ["M9", 47.960, 66.530], ["M9", 47.960, 70.530], ["M9", 47.960, 74.530], ["M9", 47.960, 78.530],
  ["M9", 47.960, 112.530], ["M9", 47.960, 116.530], ["M9", 47.960, 120.530], ["M9", 47.960, 124.530], ["M9", 47.960, 128.530],
  ["M9", 47.960, 162.530], ["M9", 47.960, 166.530], ["M9", 47.960, 170.530], ["M9", 47.960, 174.530], ["M9", 47.960, 178.530],
  ["M9", 47.960, 212.530], ["M9", 47.960, 216.530], ["M9", 47.960, 220.530], ["M9", 47.960, 224.530], ["M9", 47.960, 228.530],
  ["M9", 47.960, 262.530], ["M9", 47.960, 266.530], ["M9", 47.960, 270.530], ["M9", 47.960, 274.530], ["M9", 47.960, 278.530],
  ["M9", 91.160, 12.530], ["M9", 91.160, 16.530], ["M9", 91.160, 20.530], ["M9", 91.160, 24.530], ["M9", 91.160, 28.530],
  ["M9", 91.160, 62.530], ["M9", 91.160, 66.530], ["M9", 91.160, 70.530], ["M9", 91.160, 74.530], ["M9", 91.160, 78.530],
  ["M9", 91.160, 112.530], ["M9", 91.160, 116.530], ["M9", 91.160, 120.530], ["M9", 91.160, 124.530], ["M9", 91.160, 128.530],
  ["M9", 91.160, 162.530], ["M9", 91.160, 166.530], ["M9", 91.160, 170.530], ["M9", 91.160, 174.530], ["M9", 91.160, 178.530],
  ["M9", 91.160, 212.530], ["M9", 91.160, 216.530], ["M9", 91.160, 220.530], ["M9", 91.160, 224.530], ["M9", 91.160, 228.530],
  ["M9", 91.160, 262.530], ["M9", 91.160, 266.530], ["M9", 91.160, 270.530], ["M9", 91.160, 274.530], ["M9", 91.160, 278.530],
  ["M9", 134.360, 12.530], ["M9", 134.360, 16.530], ["M9", 134.360, 20.530], ["M9", 134.360, 24.530], ["M9", 134.360, 28.530],
  ["M9", 134.360, 62.530], ["M9", 134.360, 66.530], ["M9", 134.360, 70.530], ["M9", 134.360, 74.530], ["M9", 134.360, 78.530],
  ["M9", 134.360, 112.530], ["M9", 134.360, 116.530], ["M9", 134.360, 120.530], ["M9", 134.360, 124.530], ["M9", 134.360, 128.530],
  ["M9", 134.360, 162.530], ["M9", 134.360, 166.530], ["M9", 134.360, 170.530], ["M9", 134.360, 174.530], ["M9", 134.360, 178.530],
  ["M9", 134.360, 212.530], ["M9", 134.360, 216.530], ["M9", 134.360, 220.530], ["M9", 134.360, 224.530], ["M9", 134.360, 228.530],
  ["M9", 134.360, 262.530], ["M9", 134.360, 266.530], ["M9", 134.360, 270.530], ["M9", 134.360, 274.530], ["M9", 134.360, 278.530],
  ["M9", 177.560, 12.530], ["M9", 177.560, 16.530], ["M9", 177.560, 20.530], ["M9", 177.560, 24.530], ["M9", 177.560, 28.530],
  ["M9", 177.560, 62.530], ["M9", 177.560, 66.530], ["M9", 177.560, 70.530], ["M9", 177.560, 74.530], ["M9", 177.560, 78.530],
  ["M9", 177.560, 112.530], ["M9", 177.560, 116.530], ["M9", 177.560, 120.530], ["M9", 177.560, 124.530], ["M9", 177.560, 128.530],
  ["M9", 177.560, 162.530], ["M9", 177.560, 166.530], ["M9", 177.560, 170.530], ["M9", 177.560, 174.530], ["M9", 177.560, 178.530],
  ["M9", 177.560, 212.530], ["M9", 177.560, 216.530], ["M9", 177.560, 220.530], ["M9", 177.560, 224.530], ["M9", 177.560, 228.530],
  ["M9", 177.560, 262.530], ["M9", 177.560, 266.530], ["M9", 177.560, 270.530], ["M9", 177.560, 274.530], ["M9", 177.560, 278.530],
  ["M9", 220.760, 12.530], ["M9", 220.760, 16.530], ["M9", 220.760, 20.530], ["M9", 220.760, 24.530], ["M9", 220.760, 28.530],
  ["M9", 220.760, 62.530], ["M9", 220.760, 66.530], ["M9", 220.760, 70.530], ["M9", 220.760, 74.530], ["M9", 220.760, 78.530],
  ["M9", 220.760, 112.530], ["M9", 220.760, 116.530], ["M9", 220.760, 120.530], ["M9", 220.760, 124.530], ["M9", 220.760, 128.530],
  ["M9", 220.760, 162.530], ["M9", 220.760, 166.530], ["M9", 220.760, 170.530], ["M9", 220.760, 174.530], ["M9", 220.760, 178.530],
  ["M9", 220.760, 212.530], ["M9", 220.760, 216.530], ["M9", 220.760, 220.530], ["M9", 220.760, 224.530], ["M9", 220.760, 228.530],
  ["M9", 220.760, 262.530], ["M9", 220.760, 266.530], ["M9", 220.760, 270.530], ["M9", 220.760, 274.530], ["M9", 220.760, 278.530],
  ["M9", 263.960, 12.530], ["M9", 263.960, 16.530], ["M9", 263.960, 20.530], ["M9", 263.960, 24.530], ["M9", 263.960, 28.530],
  ["M9", 263.960, 62.530], ["M9", 263.960, 66.530], ["M9", 263.960, 70.530], ["M9", 263.960, 74.530], ["M9", 263.960, 78.530],
  ["M9", 263.960, 112.530], ["M9", 263.960, 116.530], ["M9", 263.960, 120.530], ["M9", 263.960, 124.530], ["M9", 263.960, 128.530],
  ["M9", 263.960, 162.530], ["M9", 263.960, 166.530], ["M9", 263.960, 170.530], ["M9", 263.960, 174.530], ["M9", 263.960, 178.530],
  ["M9", 263.960, 212.530], ["M9", 263.960, 216.530], ["M9", 263.960, 220.530], ["M9", 263.960, 224.530], ["M9", 263.960, 228.530],
  ["M9", 263.960, 262.530], ["M9", 263.960, 266.530], ["M9", 263.960, 270.530], ["M9", 263.960, 274.530], ["M9", 263.960, 278.530],
  ["M9", 307.160, 12.530], ["M9", 307.160, 16.530], ["M9", 307.160, 20.530], ["M9", 307.160, 24.530], ["M9", 307.160, 28.530],
  ["M9", 307.160, 62.530], ["M9", 307.160, 66.530], ["M9", 307.160, 70.530], ["M9", 307.160, 74.530], ["M9", 307.160, 78.530],
  ["M9", 307.160, 112.530], ["M9", 307.160, 116.530], ["M9", 307.160, 120.530], ["M9", 307.160, 124.530], ["M9", 307.160, 128.530],
  ["M9", 307.160, 162.530], ["M9", 307.160, 166.530], ["M9", 307.160, 170.530], ["M9", 307.160, 174.530], ["M9", 307.160, 178.530],
  ["M9", 307.160, 212.530], ["M9", 307.160, 216.530], ["M9", 307.160, 220.530], ["M9", 307.160, 224.530], ["M9", 307.160, 228.530],
  ["M9", 307.160, 262.530], ["M9", 307.160, 266.530], ["M9", 307.160, 270.530], ["M9", 307.160, 274.530], ["M9", 307.160, 278.530],
  ["M9", 350.360, 12.530], ["M9", 350.360, 16.530], ["M9", 350.360, 20.530], ["M9", 350.360, 24.530], ["M9", 350.360, 28.530],
  ["M9", 350.360, 62.530], ["M9", 350.360, 66.530], ["M9", 350.360, 70.530], ["M9", 350.360, 74.530], ["M9", 350.360, 78.530],
  ["M9", 350.360, 112.530], ["M9", 350.360, 116.530], ["M9", 350.360, 120.530], ["M9", 350.360, 124.530], ["M9", 350.360, 128.530],
  ["M9", 350.360, 162.530], ["M9", 350.360, 166.530], ["M9", 350.360, 170.530], ["M9", 350.360, 174.530], ["M9", 350.360, 178.530],
  ["M9", 350.360, 212.530], ["M9", 350.360, 216.530], ["M9", 350.360, 220.530], ["M9", 350.360, 224.530], ["M9", 350.360, 228.530],
  ["M9", 350.360, 262.530], ["M9", 350.360, 266.530], ["M9", 350.360, 270.530], ["M9", 350.360, 274.530], ["M9", 350.360, 278.530],
]
