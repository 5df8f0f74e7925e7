# floorplan
set aspect_ratio 1.3
set core_margin 2.16
set lane_channel 10.008
set spine_least 44.0
set lane_master vrf_lane
set lane_places {u_lane0 {R0 south west} u_lane1 {MX north west} u_lane2 {MY south east} u_lane3 {R180 north east}}
set lane_halo {1.08 1.08}

# pins
set exec_layer M4
set south_layers {M5 M7}
set clock_port core_clk
set clock_layer M7

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set supply_pins {VDD VSS}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.256 10.8 2.0}
set strap_m8 {2.0 1.0 10.8 4.0}
set strap_m9 {2.0 1.0 10.8 2.6}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_chain_limit 350
# core_clk takes the free ports that ring_clk leaves, ring_clk the highest ones
set scan_chain_clocks {core_clk * ring_clk 1}
set scan_keep_plain {*stage1_q* *stage2_q*}
set scan_out_buffer BUFx4f_ASAP7_75t_L

# placement
set place_options {-timing_driven -skip_io}
set place_density 0.6
set tap_distance 25

# clock tree
# the platform's clock wire estimate is M1-like, while the tree is routed on M4 to M7
set clock_wire_layer M6
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_sink_cluster 20
set lane_clock_pins {core_clk u_lane*/core_clk ring_clk u_lane*/ring_clk}

# repair after the tree
set port_buffer BUFx4f_ASAP7_75t_L
set direct_ports {lane[0-9]_*}
# lane inputs whose paths have the least of the lane's own slack (1.7 to 6.1 ps
# at SS on release 1.2's lane, the next input 27.6 ps), each driven by a buffer
# beside its pin as the lane's constraints assume
set lane_input_buffers {upreq_reg[0] upreq_reg[1] upreq_row[0] upreq_row[1]}
set lane_input_buffer BUFx4f_ASAP7_75t_L
# budgets of the lane inputs that the top's logic drives, from the lane's
# constraints (spine and down bus), which setup repair holds the top's part to
set lane_input_budgets {700 {upreq_* opreq_* core_srst_n} 600 {down_*}}
set setup_margin 25
# Placement's wires are short, so a path repaired to 0 here comes out 10 to 25 ps
# ahead of hold once routed and extracted. The eco stage repairs what is left.
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.25
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco on the routed layout
# Hold cells on failing setup paths step down while the fast corner keeps this much hold.
set eco_setup_target 5
# The flow's extraction read single hold paths up to 2.2 ps better than
# sign-off's, so the eco aims 3 ps above the top's 2 ps.
set eco_hold_keep 5
set eco_hold_ladder {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# hold cells added before a load, largest delay first
set eco_hold_pads {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
