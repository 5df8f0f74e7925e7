[[mode]]
name = "func"
sdc = ["constraints/vrf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# crossings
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
from = ["u_ring_node.g_counter*.hold_q", "u_ring_node.g_status*.hold_q", "u_ring_node.g_control*.value_q"]
reason = "core values held from the request until the acknowledge, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_control*.send_flag_q", "u_ring_node.g_control*.send_value_q"]
reason = "ring writes held while the request is high, taken on the synchronized request"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the raw resets reach the same vrf_sync stages, which stay out of the chains"

# port budgets, derived in Bistort-VRF integration notes, Lane port budgets
[[timing.port]]
name = ["op0_*", "op1_*", "op2_*", "op_tag*", "op_row*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["op_ready", "wb_valid", "wb_ready", "wb_reg*", "wb_row*", "wb_data*", "wb_parity*"]
modes = ["func"]
input_ns = [-0.010, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["core_srst_n", "opreq_*", "upreq_*", "up_*", "wr_done", "wb_done*"]
modes = ["func"]
input_ns = [0.025, 0.700]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["down_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["ring_in*", "ring_srst_n", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_srst_n", "opreq_*", "upreq_*"]
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# fed only where the top's M7 straps land on the lane's M6 straps, as over u_lane0
# (the copies on the east side see the same 10.8 um pitch shifted by 1.3 um)
[power]
# made by flow/power_sources.py from build/vrf_lane/final.def and build/vrf_top/final.def (u_lane0)
sources.VDD = [
  ["M6", 2.800, 3.057], ["M6", 13.600, 3.057], ["M6", 24.400, 3.057], ["M6", 35.200, 3.057], ["M6", 46.000, 3.057],
  ["M6", 56.800, 3.057], ["M6", 67.600, 3.057], ["M6", 78.400, 3.057], ["M6", 89.200, 3.057], ["M6", 100.000, 3.057],
  ["M6", 110.800, 3.057], ["M6", 121.600, 3.057], ["M6", 132.400, 3.057], ["M6", 143.200, 3.057], ["M6", 2.800, 8.457],
  ["M6", 13.600, 8.457], ["M6", 24.400, 8.457], ["M6", 35.200, 8.457], ["M6", 46.000, 8.457], ["M6", 56.800, 8.457],
  ["M6", 67.600, 8.457], ["M6", 78.400, 8.457], ["M6", 89.200, 8.457], ["M6", 100.000, 8.457], ["M6", 110.800, 8.457],
  ["M6", 121.600, 8.457], ["M6", 132.400, 8.457], ["M6", 143.200, 8.457], ["M6", 2.800, 13.857], ["M6", 13.600, 13.857],
  ["M6", 24.400, 13.857], ["M6", 35.200, 13.857], ["M6", 46.000, 13.857], ["M6", 56.800, 13.857], ["M6", 67.600, 13.857],
  ["M6", 78.400, 13.857], ["M6", 89.200, 13.857], ["M6", 100.000, 13.857], ["M6", 110.800, 13.857], ["M6", 121.600, 13.857],
  ["M6", 132.400, 13.857], ["M6", 143.200, 13.857], ["M6", 2.800, 19.257], ["M6", 13.600, 19.257], ["M6", 24.400, 19.257],
  ["M6", 35.200, 19.257], ["M6", 46.000, 19.257], ["M6", 56.800, 19.257], ["M6", 67.600, 19.257], ["M6", 78.400, 19.257],
  ["M6", 89.200, 19.257], ["M6", 100.000, 19.257], ["M6", 110.800, 19.257], ["M6", 121.600, 19.257], ["M6", 132.400, 19.257],
  ["M6", 143.200, 19.257], ["M6", 2.800, 24.657], ["M6", 13.600, 24.657], ["M6", 24.400, 24.657], ["M6", 35.200, 24.657],
  ["M6", 46.000, 24.657], ["M6", 56.800, 24.657], ["M6", 67.600, 24.657], ["M6", 78.400, 24.657], ["M6", 89.200, 24.657],
  ["M6", 100.000, 24.657], ["M6", 110.800, 24.657], ["M6", 121.600, 24.657], ["M6", 132.400, 24.657], ["M6", 143.200, 24.657],
  ["M6", 2.800, 30.057], ["M6", 13.600, 30.057], ["M6", 24.400, 30.057], ["M6", 35.200, 30.057], ["M6", 46.000, 30.057],
  ["M6", 56.800, 30.057], ["M6", 67.600, 30.057], ["M6", 78.400, 30.057], ["M6", 89.200, 30.057], ["M6", 100.000, 30.057],
  ["M6", 110.800, 30.057], ["M6", 121.600, 30.057], ["M6", 132.400, 30.057], ["M6", 143.200, 30.057], ["M6", 2.800, 35.457],
  ["M6", 13.600, 35.457], ["M6", 24.400, 35.457], ["M6", 35.200, 35.457], ["M6", 46.000, 35.457], ["M6", 56.800, 35.457],
  ["M6", 67.600, 35.457], ["M6", 78.400, 35.457], ["M6", 89.200, 35.457], ["M6", 100.000, 35.457], ["M6", 110.800, 35.457],
  ["M6", 121.600, 35.457], ["M6", 132.400, 35.457], ["M6", 143.200, 35.457], ["M6", 2.800, 40.857], ["M6", 13.600, 40.857],
  ["M6", 24.400, 40.857], ["M6", 35.200, 40.857], ["M6", 46.000, 40.857], ["M6", 56.800, 40.857], ["M6", 67.600, 40.857],
  ["M6", 78.400, 40.857], ["M6", 89.200, 40.857], ["M6", 100.000, 40.857], ["M6", 110.800, 40.857], ["M6", 121.600, 40.857],
  ["M6", 132.400, 40.857], ["M6", 143.200, 40.857], ["M6", 2.800, 46.257], ["M6", 13.600, 46.257], ["M6", 24.400, 46.257],
  ["M6", 35.200, 46.257], ["M6", 46.000, 46.257], ["M6", 56.800, 46.257], ["M6", 67.600, 46.257], ["M6", 78.400, 46.257],
  ["M6", 89.200, 46.257], ["M6", 100.000, 46.257], ["M6", 110.800, 46.257], ["M6", 121.600, 46.257], ["M6", 132.400, 46.257],
  ["M6", 143.200, 46.257], ["M6", 2.800, 51.657], ["M6", 13.600, 51.657], ["M6", 24.400, 51.657], ["M6", 35.200, 51.657],
  ["M6", 46.000, 51.657], ["M6", 56.800, 51.657], ["M6", 67.600, 51.657], ["M6", 78.400, 51.657], ["M6", 89.200, 51.657],
  ["M6", 100.000, 51.657], ["M6", 110.800, 51.657], ["M6", 121.600, 51.657], ["M6", 132.400, 51.657], ["M6", 143.200, 51.657],
  ["M6", 2.800, 57.057], ["M6", 13.600, 57.057], ["M6", 24.400, 57.057], ["M6", 35.200, 57.057], ["M6", 46.000, 57.057],
  ["M6", 56.800, 57.057], ["M6", 67.600, 57.057], ["M6", 78.400, 57.057], ["M6", 89.200, 57.057], ["M6", 100.000, 57.057],
  ["M6", 110.800, 57.057], ["M6", 121.600, 57.057], ["M6", 132.400, 57.057], ["M6", 143.200, 57.057], ["M6", 2.800, 62.457],
  ["M6", 13.600, 62.457], ["M6", 24.400, 62.457], ["M6", 35.200, 62.457], ["M6", 46.000, 62.457], ["M6", 56.800, 62.457],
  ["M6", 67.600, 62.457], ["M6", 78.400, 62.457], ["M6", 89.200, 62.457], ["M6", 100.000, 62.457], ["M6", 110.800, 62.457],
  ["M6", 121.600, 62.457], ["M6", 132.400, 62.457], ["M6", 143.200, 62.457], ["M6", 2.800, 67.857], ["M6", 13.600, 67.857],
  ["M6", 24.400, 67.857], ["M6", 35.200, 67.857], ["M6", 46.000, 67.857], ["M6", 56.800, 67.857], ["M6", 67.600, 67.857],
  ["M6", 78.400, 67.857], ["M6", 89.200, 67.857], ["M6", 100.000, 67.857], ["M6", 110.800, 67.857], ["M6", 121.600, 67.857],
  ["M6", 132.400, 67.857], ["M6", 143.200, 67.857], ["M6", 2.800, 73.257], ["M6", 13.600, 73.257], ["M6", 24.400, 73.257],
  ["M6", 35.200, 73.257], ["M6", 46.000, 73.257], ["M6", 56.800, 73.257], ["M6", 67.600, 73.257], ["M6", 78.400, 73.257],
  ["M6", 89.200, 73.257], ["M6", 100.000, 73.257], ["M6", 110.800, 73.257], ["M6", 121.600, 73.257], ["M6", 132.400, 73.257],
  ["M6", 143.200, 73.257], ["M6", 2.800, 78.657], ["M6", 13.600, 78.657], ["M6", 24.400, 78.657], ["M6", 35.200, 78.657],
  ["M6", 46.000, 78.657], ["M6", 56.800, 78.657], ["M6", 67.600, 78.657], ["M6", 78.400, 78.657], ["M6", 89.200, 78.657],
  ["M6", 100.000, 78.657], ["M6", 110.800, 78.657], ["M6", 121.600, 78.657], ["M6", 132.400, 78.657], ["M6", 143.200, 78.657],
  ["M6", 2.800, 84.057], ["M6", 13.600, 84.057], ["M6", 24.400, 84.057], ["M6", 35.200, 84.057], ["M6", 46.000, 84.057],
  ["M6", 56.800, 84.057], ["M6", 67.600, 84.057], ["M6", 78.400, 84.057], ["M6", 89.200, 84.057], ["M6", 100.000, 84.057],
  ["M6", 110.800, 84.057], ["M6", 121.600, 84.057], ["M6", 132.400, 84.057], ["M6", 143.200, 84.057], ["M6", 2.800, 89.457],
  ["M6", 13.600, 89.457], ["M6", 24.400, 89.457], ["M6", 35.200, 89.457], ["M6", 46.000, 89.457], ["M6", 56.800, 89.457],
  ["M6", 67.600, 89.457], ["M6", 78.400, 89.457], ["M6", 89.200, 89.457], ["M6", 100.000, 89.457], ["M6", 110.800, 89.457],
  ["M6", 121.600, 89.457], ["M6", 132.400, 89.457], ["M6", 143.200, 89.457], ["M6", 2.800, 94.857], ["M6", 13.600, 94.857],
  ["M6", 24.400, 94.857], ["M6", 35.200, 94.857], ["M6", 46.000, 94.857], ["M6", 56.800, 94.857], ["M6", 67.600, 94.857],
  ["M6", 78.400, 94.857], ["M6", 89.200, 94.857], ["M6", 100.000, 94.857], ["M6", 110.800, 94.857], ["M6", 121.600, 94.857],
  ["M6", 132.400, 94.857], ["M6", 143.200, 94.857], ["M6", 2.800, 100.257], ["M6", 13.600, 100.257], ["M6", 24.400, 100.257],
  ["M6", 35.200, 100.257], ["M6", 46.000, 100.257], ["M6", 56.800, 100.257], ["M6", 67.600, 100.257], ["M6", 78.400, 100.257],
  ["M6", 89.200, 100.257], ["M6", 100.000, 100.257], ["M6", 110.800, 100.257], ["M6", 121.600, 100.257], ["M6", 132.400, 100.257],
  ["M6", 143.200, 100.257], ["M6", 2.800, 105.657], ["M6", 13.600, 105.657], ["M6", 24.400, 105.657], ["M6", 35.200, 105.657],
  ["M6", 46.000, 105.657], ["M6", 56.800, 105.657], ["M6", 67.600, 105.657], ["M6", 78.400, 105.657], ["M6", 89.200, 105.657],
  ["M6", 100.000, 105.657], ["M6", 110.800, 105.657], ["M6", 121.600, 105.657], ["M6", 132.400, 105.657], ["M6", 143.200, 105.657],
  ["M6", 2.800, 111.057], ["M6", 13.600, 111.057], ["M6", 24.400, 111.057], ["M6", 35.200, 111.057], ["M6", 46.000, 111.057],
  ["M6", 56.800, 111.057], ["M6", 67.600, 111.057], ["M6", 78.400, 111.057], ["M6", 89.200, 111.057], ["M6", 100.000, 111.057],
  ["M6", 110.800, 111.057], ["M6", 121.600, 111.057], ["M6", 132.400, 111.057], ["M6", 143.200, 111.057], ["M6", 2.800, 116.457],
  ["M6", 13.600, 116.457], ["M6", 24.400, 116.457], ["M6", 35.200, 116.457], ["M6", 46.000, 116.457], ["M6", 56.800, 116.457],
  ["M6", 67.600, 116.457], ["M6", 78.400, 116.457], ["M6", 89.200, 116.457], ["M6", 100.000, 116.457], ["M6", 110.800, 116.457],
  ["M6", 121.600, 116.457], ["M6", 132.400, 116.457], ["M6", 143.200, 116.457], ["M6", 2.800, 121.857], ["M6", 13.600, 121.857],
  ["M6", 24.400, 121.857], ["M6", 35.200, 121.857], ["M6", 46.000, 121.857], ["M6", 56.800, 121.857], ["M6", 67.600, 121.857],
  ["M6", 78.400, 121.857], ["M6", 89.200, 121.857], ["M6", 100.000, 121.857], ["M6", 110.800, 121.857], ["M6", 121.600, 121.857],
  ["M6", 132.400, 121.857], ["M6", 143.200, 121.857], ["M6", 2.800, 127.257], ["M6", 13.600, 127.257], ["M6", 24.400, 127.257],
  ["M6", 35.200, 127.257], ["M6", 46.000, 127.257], ["M6", 56.800, 127.257], ["M6", 67.600, 127.257], ["M6", 78.400, 127.257],
  ["M6", 89.200, 127.257], ["M6", 100.000, 127.257], ["M6", 110.800, 127.257], ["M6", 121.600, 127.257], ["M6", 132.400, 127.257],
  ["M6", 143.200, 127.257], ["M6", 2.800, 132.657], ["M6", 13.600, 132.657], ["M6", 24.400, 132.657], ["M6", 35.200, 132.657],
  ["M6", 46.000, 132.657], ["M6", 56.800, 132.657], ["M6", 67.600, 132.657], ["M6", 78.400, 132.657], ["M6", 89.200, 132.657],
  ["M6", 100.000, 132.657], ["M6", 110.800, 132.657], ["M6", 121.600, 132.657], ["M6", 132.400, 132.657], ["M6", 143.200, 132.657],
]
sources.VSS = [
  ["M6", 2.000, 2.673], ["M6", 12.800, 2.673], ["M6", 23.600, 2.673], ["M6", 34.400, 2.673], ["M6", 45.200, 2.673],
  ["M6", 56.000, 2.673], ["M6", 66.800, 2.673], ["M6", 77.600, 2.673], ["M6", 88.400, 2.673], ["M6", 99.200, 2.673],
  ["M6", 110.000, 2.673], ["M6", 120.800, 2.673], ["M6", 131.600, 2.673], ["M6", 142.400, 2.673], ["M6", 153.200, 2.673],
  ["M6", 2.000, 8.073], ["M6", 12.800, 8.073], ["M6", 23.600, 8.073], ["M6", 34.400, 8.073], ["M6", 45.200, 8.073],
  ["M6", 56.000, 8.073], ["M6", 66.800, 8.073], ["M6", 77.600, 8.073], ["M6", 88.400, 8.073], ["M6", 99.200, 8.073],
  ["M6", 110.000, 8.073], ["M6", 120.800, 8.073], ["M6", 131.600, 8.073], ["M6", 142.400, 8.073], ["M6", 153.200, 8.073],
  ["M6", 2.000, 13.473], ["M6", 12.800, 13.473], ["M6", 23.600, 13.473], ["M6", 34.400, 13.473], ["M6", 45.200, 13.473],
  ["M6", 56.000, 13.473], ["M6", 66.800, 13.473], ["M6", 77.600, 13.473], ["M6", 88.400, 13.473], ["M6", 99.200, 13.473],
  ["M6", 110.000, 13.473], ["M6", 120.800, 13.473], ["M6", 131.600, 13.473], ["M6", 142.400, 13.473], ["M6", 153.200, 13.473],
  ["M6", 2.000, 18.873], ["M6", 12.800, 18.873], ["M6", 23.600, 18.873], ["M6", 34.400, 18.873], ["M6", 45.200, 18.873],
  ["M6", 56.000, 18.873], ["M6", 66.800, 18.873], ["M6", 77.600, 18.873], ["M6", 88.400, 18.873], ["M6", 99.200, 18.873],
  ["M6", 110.000, 18.873], ["M6", 120.800, 18.873], ["M6", 131.600, 18.873], ["M6", 142.400, 18.873], ["M6", 153.200, 18.873],
  ["M6", 2.000, 24.273], ["M6", 12.800, 24.273], ["M6", 23.600, 24.273], ["M6", 34.400, 24.273], ["M6", 45.200, 24.273],
  ["M6", 56.000, 24.273], ["M6", 66.800, 24.273], ["M6", 77.600, 24.273], ["M6", 88.400, 24.273], ["M6", 99.200, 24.273],
  ["M6", 110.000, 24.273], ["M6", 120.800, 24.273], ["M6", 131.600, 24.273], ["M6", 142.400, 24.273], ["M6", 153.200, 24.273],
  ["M6", 2.000, 29.673], ["M6", 12.800, 29.673], ["M6", 23.600, 29.673], ["M6", 34.400, 29.673], ["M6", 45.200, 29.673],
  ["M6", 56.000, 29.673], ["M6", 66.800, 29.673], ["M6", 77.600, 29.673], ["M6", 88.400, 29.673], ["M6", 99.200, 29.673],
  ["M6", 110.000, 29.673], ["M6", 120.800, 29.673], ["M6", 131.600, 29.673], ["M6", 142.400, 29.673], ["M6", 153.200, 29.673],
  ["M6", 2.000, 35.073], ["M6", 12.800, 35.073], ["M6", 23.600, 35.073], ["M6", 34.400, 35.073], ["M6", 45.200, 35.073],
  ["M6", 56.000, 35.073], ["M6", 66.800, 35.073], ["M6", 77.600, 35.073], ["M6", 88.400, 35.073], ["M6", 99.200, 35.073],
  ["M6", 110.000, 35.073], ["M6", 120.800, 35.073], ["M6", 131.600, 35.073], ["M6", 142.400, 35.073], ["M6", 153.200, 35.073],
  ["M6", 2.000, 40.473], ["M6", 12.800, 40.473], ["M6", 23.600, 40.473], ["M6", 34.400, 40.473], ["M6", 45.200, 40.473],
  ["M6", 56.000, 40.473], ["M6", 66.800, 40.473], ["M6", 77.600, 40.473], ["M6", 88.400, 40.473], ["M6", 99.200, 40.473],
  ["M6", 110.000, 40.473], ["M6", 120.800, 40.473], ["M6", 131.600, 40.473], ["M6", 142.400, 40.473], ["M6", 153.200, 40.473],
  ["M6", 2.000, 45.873], ["M6", 12.800, 45.873], ["M6", 23.600, 45.873], ["M6", 34.400, 45.873], ["M6", 45.200, 45.873],
  ["M6", 56.000, 45.873], ["M6", 66.800, 45.873], ["M6", 77.600, 45.873], ["M6", 88.400, 45.873], ["M6", 99.200, 45.873],
  ["M6", 110.000, 45.873], ["M6", 120.800, 45.873], ["M6", 131.600, 45.873], ["M6", 142.400, 45.873], ["M6", 153.200, 45.873],
  ["M6", 2.000, 51.273], ["M6", 12.800, 51.273], ["M6", 23.600, 51.273], ["M6", 34.400, 51.273], ["M6", 45.200, 51.273],
  ["M6", 56.000, 51.273], ["M6", 66.800, 51.273], ["M6", 77.600, 51.273], ["M6", 88.400, 51.273], ["M6", 99.200, 51.273],
  ["M6", 110.000, 51.273], ["M6", 120.800, 51.273], ["M6", 131.600, 51.273], ["M6", 142.400, 51.273], ["M6", 153.200, 51.273],
  ["M6", 2.000, 56.673], ["M6", 12.800, 56.673], ["M6", 23.600, 56.673], ["M6", 34.400, 56.673], ["M6", 45.200, 56.673],
  ["M6", 56.000, 56.673], ["M6", 66.800, 56.673], ["M6", 77.600, 56.673], ["M6", 88.400, 56.673], ["M6", 99.200, 56.673],
  ["M6", 110.000, 56.673], ["M6", 120.800, 56.673], ["M6", 131.600, 56.673], ["M6", 142.400, 56.673], ["M6", 153.200, 56.673],
  ["M6", 2.000, 62.073], ["M6", 12.800, 62.073], ["M6", 23.600, 62.073], ["M6", 34.400, 62.073], ["M6", 45.200, 62.073],
  ["M6", 56.000, 62.073], ["M6", 66.800, 62.073], ["M6", 77.600, 62.073], ["M6", 88.400, 62.073], ["M6", 99.200, 62.073],
  ["M6", 110.000, 62.073], ["M6", 120.800, 62.073], ["M6", 131.600, 62.073], ["M6", 142.400, 62.073], ["M6", 153.200, 62.073],
  ["M6", 2.000, 67.473], ["M6", 12.800, 67.473], ["M6", 23.600, 67.473], ["M6", 34.400, 67.473], ["M6", 45.200, 67.473],
  ["M6", 56.000, 67.473], ["M6", 66.800, 67.473], ["M6", 77.600, 67.473], ["M6", 88.400, 67.473], ["M6", 99.200, 67.473],
  ["M6", 110.000, 67.473], ["M6", 120.800, 67.473], ["M6", 131.600, 67.473], ["M6", 142.400, 67.473], ["M6", 153.200, 67.473],
  ["M6", 2.000, 72.873], ["M6", 12.800, 72.873], ["M6", 23.600, 72.873], ["M6", 34.400, 72.873], ["M6", 45.200, 72.873],
  ["M6", 56.000, 72.873], ["M6", 66.800, 72.873], ["M6", 77.600, 72.873], ["M6", 88.400, 72.873], ["M6", 99.200, 72.873],
  ["M6", 110.000, 72.873], ["M6", 120.800, 72.873], ["M6", 131.600, 72.873], ["M6", 142.400, 72.873], ["M6", 153.200, 72.873],
  ["M6", 2.000, 78.273], ["M6", 12.800, 78.273], ["M6", 23.600, 78.273], ["M6", 34.400, 78.273], ["M6", 45.200, 78.273],
  ["M6", 56.000, 78.273], ["M6", 66.800, 78.273], ["M6", 77.600, 78.273], ["M6", 88.400, 78.273], ["M6", 99.200, 78.273],
  ["M6", 110.000, 78.273], ["M6", 120.800, 78.273], ["M6", 131.600, 78.273], ["M6", 142.400, 78.273], ["M6", 153.200, 78.273],
  ["M6", 2.000, 83.673], ["M6", 12.800, 83.673], ["M6", 23.600, 83.673], ["M6", 34.400, 83.673], ["M6", 45.200, 83.673],
  ["M6", 56.000, 83.673], ["M6", 66.800, 83.673], ["M6", 77.600, 83.673], ["M6", 88.400, 83.673], ["M6", 99.200, 83.673],
  ["M6", 110.000, 83.673], ["M6", 120.800, 83.673], ["M6", 131.600, 83.673], ["M6", 142.400, 83.673], ["M6", 153.200, 83.673],
  ["M6", 2.000, 89.073], ["M6", 12.800, 89.073], ["M6", 23.600, 89.073], ["M6", 34.400, 89.073], ["M6", 45.200, 89.073],
  ["M6", 56.000, 89.073], ["M6", 66.800, 89.073], ["M6", 77.600, 89.073], ["M6", 88.400, 89.073], ["M6", 99.200, 89.073],
  ["M6", 110.000, 89.073], ["M6", 120.800, 89.073], ["M6", 131.600, 89.073], ["M6", 142.400, 89.073], ["M6", 153.200, 89.073],
  ["M6", 2.000, 94.473], ["M6", 12.800, 94.473], ["M6", 23.600, 94.473], ["M6", 34.400, 94.473], ["M6", 45.200, 94.473],
  ["M6", 56.000, 94.473], ["M6", 66.800, 94.473], ["M6", 77.600, 94.473], ["M6", 88.400, 94.473], ["M6", 99.200, 94.473],
  ["M6", 110.000, 94.473], ["M6", 120.800, 94.473], ["M6", 131.600, 94.473], ["M6", 142.400, 94.473], ["M6", 153.200, 94.473],
  ["M6", 2.000, 99.873], ["M6", 12.800, 99.873], ["M6", 23.600, 99.873], ["M6", 34.400, 99.873], ["M6", 45.200, 99.873],
  ["M6", 56.000, 99.873], ["M6", 66.800, 99.873], ["M6", 77.600, 99.873], ["M6", 88.400, 99.873], ["M6", 99.200, 99.873],
  ["M6", 110.000, 99.873], ["M6", 120.800, 99.873], ["M6", 131.600, 99.873], ["M6", 142.400, 99.873], ["M6", 153.200, 99.873],
  ["M6", 2.000, 105.273], ["M6", 12.800, 105.273], ["M6", 23.600, 105.273], ["M6", 34.400, 105.273], ["M6", 45.200, 105.273],
  ["M6", 56.000, 105.273], ["M6", 66.800, 105.273], ["M6", 77.600, 105.273], ["M6", 88.400, 105.273], ["M6", 99.200, 105.273],
  ["M6", 110.000, 105.273], ["M6", 120.800, 105.273], ["M6", 131.600, 105.273], ["M6", 142.400, 105.273], ["M6", 153.200, 105.273],
  ["M6", 2.000, 110.673], ["M6", 12.800, 110.673], ["M6", 23.600, 110.673], ["M6", 34.400, 110.673], ["M6", 45.200, 110.673],
  ["M6", 56.000, 110.673], ["M6", 66.800, 110.673], ["M6", 77.600, 110.673], ["M6", 88.400, 110.673], ["M6", 99.200, 110.673],
  ["M6", 110.000, 110.673], ["M6", 120.800, 110.673], ["M6", 131.600, 110.673], ["M6", 142.400, 110.673], ["M6", 153.200, 110.673],
  ["M6", 2.000, 116.073], ["M6", 12.800, 116.073], ["M6", 23.600, 116.073], ["M6", 34.400, 116.073], ["M6", 45.200, 116.073],
  ["M6", 56.000, 116.073], ["M6", 66.800, 116.073], ["M6", 77.600, 116.073], ["M6", 88.400, 116.073], ["M6", 99.200, 116.073],
  ["M6", 110.000, 116.073], ["M6", 120.800, 116.073], ["M6", 131.600, 116.073], ["M6", 142.400, 116.073], ["M6", 153.200, 116.073],
  ["M6", 2.000, 121.473], ["M6", 12.800, 121.473], ["M6", 23.600, 121.473], ["M6", 34.400, 121.473], ["M6", 45.200, 121.473],
  ["M6", 56.000, 121.473], ["M6", 66.800, 121.473], ["M6", 77.600, 121.473], ["M6", 88.400, 121.473], ["M6", 99.200, 121.473],
  ["M6", 110.000, 121.473], ["M6", 120.800, 121.473], ["M6", 131.600, 121.473], ["M6", 142.400, 121.473], ["M6", 153.200, 121.473],
  ["M6", 2.000, 126.873], ["M6", 12.800, 126.873], ["M6", 23.600, 126.873], ["M6", 34.400, 126.873], ["M6", 45.200, 126.873],
  ["M6", 56.000, 126.873], ["M6", 66.800, 126.873], ["M6", 77.600, 126.873], ["M6", 88.400, 126.873], ["M6", 99.200, 126.873],
  ["M6", 110.000, 126.873], ["M6", 120.800, 126.873], ["M6", 131.600, 126.873], ["M6", 142.400, 126.873], ["M6", 153.200, 126.873],
  ["M6", 2.000, 132.273], ["M6", 12.800, 132.273], ["M6", 23.600, 132.273], ["M6", 34.400, 132.273], ["M6", 45.200, 132.273],
  ["M6", 56.000, 132.273], ["M6", 66.800, 132.273], ["M6", 77.600, 132.273], ["M6", 88.400, 132.273], ["M6", 99.200, 132.273],
  ["M6", 110.000, 132.273], ["M6", 120.800, 132.273], ["M6", 131.600, 132.273], ["M6", 142.400, 132.273], ["M6", 153.200, 132.273],
]
