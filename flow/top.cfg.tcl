# prf_top settings by stage

set design prf_top
set macro_masters {fakeram7_64x256}
set hard_blocks {prf_lane}

# Floorplan
set die_width 725.004
set die_height 126.09
set core_margin 1.08
set stack_layers {M1 M7}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M7

# Lanes in a row under the north strip, west to east; the lane pitch is a
# whole number of M5 tracks so that lane and top pins share tracks
set lane_order {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_west 62.016
set lane_pitch 167.04
set lane_north_gap 5.0
set lane_halo 0.54

# Checkpoint macros at the west end, pins facing east
set ram_west 2.16
set ram_south 10.8
set ram_gap 12.96
set macro_halo 1.08

# Pins
set pin_layer M5
set side_pin_layer M4
set centre_pin_layer M7
set pin_edge_margin 2.0
set west_pins {ren_ iss_}
set east_pins {axi_}
set centre_north_pins {wb_valid wb_tag wb_credit ld_out}
set centre_north_width 80.0
set south_centre_pins {scan_in clk rst_n axi_clk axi_rst_n scan_en ld_in scan_out}
set south_centre_width 120.0

# Supply grid
set strap_pitch 5.4
set lane_strap_pitch 10.8

# Scan: the top's own chains by scan port, then four for each lane
set scan_chain_clocks {clk clk clk axi_clk}
set scan_chain_count [llength $scan_chain_clocks]
set scan_chain_limit 1500
set block_chain_count 4
set hard_block_order $lane_order
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_no_end_pattern {*stage1*}

# Placement
set place_density 0.62

# Layout picture
set picture_hidden_layers {M1 M2 M3 M4 M5 M6 M7}
set picture_width 7000
