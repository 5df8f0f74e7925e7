# floorplan
set utilization 0.54
set utilization_tolerance 0.01
set placed_growth 1.05
set core_margin 2.16
set height_step 8.64
set width_step 1.728
set height_range {103.68 146.88}
set nominal_width 145.0

# macros
set data_macro fakeram_256x128
set check_macro fakeram7_256x32
set data_orient R0
set check_orient MY
set bank_channel 11.0
set exec_strip_min 1.08
set macro_halo {1.08 1.08}

# pins
set pin_layer M4
set pin_length 0.192
set exec_ports {op[0-9]_* op_tag* op_row* op_ready wb_valid wb_ready wb_reg* wb_row* wb_data* wb_parity*}
set spine_ports {opreq_* upreq_* up_* down_* wr_done wb_done* ring_* scan_* test_mode *rst_n core_clk}
set exec_edge west
set spine_edge east
set clock_port core_clk

# routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# power grid
set supply_pins {VDD VSS}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set power_pin_layer M6

# scan
set scan_chain_limit 350
# core_clk takes the free ports that ring_clk leaves, ring_clk the highest ones
set scan_chain_clocks {core_clk * ring_clk 2}
set scan_keep_plain {*stage1_q* *stage2_q*}
set scan_out_buffer BUFx4f_ASAP7_75t_L

# placement
set place_options {-timing_driven}
set place_density 0.62
set tap_distance 25

# clock tree
# the platform's clock wire estimate is M1-like, while the tree is routed on M4 to M6
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_sink_cluster 20
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_branch_buffer BUFx16f_ASAP7_75t_L

# repair after the tree
set port_buffer BUFx4f_ASAP7_75t_L
set setup_margin 25
# Placement's wires are short, so a path repaired to 0 here comes out 10 to 25 ps
# ahead of hold once routed and extracted. The eco stage repairs what is left.
set hold_margin 0
# the kit's list bars every xp67 cell, the hold delay cells too, and the scan chains took 25% more buffers without them
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.25
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}


# eco on the routed layout
# Hold cells on failing setup paths step down while the fast corner keeps this much hold.
set eco_setup_target 5
# Flat timing takes 4 to 6 ps of hold from the lane, and routing the eco's cells
# gave back up to 1 ps, so the eco aims 2 ps above sign-off's 5 ps.
set eco_hold_keep 7
set eco_hold_ladder {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# hold cells added before a load, largest delay first
set eco_hold_pads {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
