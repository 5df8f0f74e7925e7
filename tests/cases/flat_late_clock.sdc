# a clock pin that the chip's tree reaches 250 ps late, which no sink can absorb
set_clock_latency -source 250 [get_clocks core_clk]
