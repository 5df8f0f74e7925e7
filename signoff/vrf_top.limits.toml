kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["load_*", "store_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["lane*_op*"]
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["lane*_wb_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_operand_register_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_permute_register_cycles"
min = 32
max = 32

[[goal]]
figure = "bench_operand_latency_cycles"
max = 5

[[goal]]
figure = "bench_permute_latency_cycles"
max = 10

# outline at RTL freeze: 378.432 x 291.060 um, four lanes around the spine at 1.3 : 1
[[goal]]
figure = "die_area_um2"
max = 110200
