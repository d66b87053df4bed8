# prf_top settings by stage

set design prf_top
set macro_masters {fakeram7_64x256}
set hard_blocks {prf_lane}

# Floorplan: the outline follows from the lanes' abstract, the checkpoint
# column and the channels; the height from the aspect, in whole rows
set core_margin 1.08
set stack_layers {M1 M7}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M7
set top_aspect 6.0
set row_height 0.27
set die_width_grid 0.432

# Lanes in a row under the north strip, west to east. The lane pitch is the
# lane's width and the least channel rounded up to whole M5 tracks, so that
# lane and top pins share tracks.
set lane_order {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_channel 10.0
set lane_track_pitch 0.048
set lane_north_gap 5.0
set lane_halo 0.54
# Room east of the last lane for the AXI4-Lite slave's pins and buffers
set lane_east_gap 4.8

# Checkpoint macros at the west end, pins facing east, and the column of
# free-pool logic between them and the first lane
set ram_west 2.16
set ram_south 10.8
set ram_gap 12.96
set checkpoint_logic_width 26.6
set macro_halo 1.08
# Least room under the lanes for the top's own rows
set south_band_min 30.0

# Pins
set pin_layer M5
set side_pin_layer M4
set centre_pin_layer M7
set pin_edge_margin 2.0
set west_pins {ren_ iss_}
set east_pins {axi_}
set centre_north_pins {wb_valid wb_tag wb_credit ld_out}
set centre_north_width 80.0
set south_centre_pins {scan_in clk rst_n scan_en ld_in scan_out}
set south_centre_width 120.0

# Supply grid
set strap_pitch 5.4
# M7 pairs every 5.4 um: at 10.8 um the lanes' own current (27 mW each)
# dropped 1.19% on the top's straps against its 0.8% share, and M7 may not
# be drawn wider than 0.64 um
set lane_strap_pitch 5.4

# Scan: the top's own chains by scan port, then four for each lane
set scan_chain_clocks {clk clk clk axi_clk}
set scan_chain_count [llength $scan_chain_clocks]
set scan_chain_limit 1500
set block_chain_count 4
set hard_block_order $lane_order
# The top's cells are sparse, so a cluster of 24 spans too much wire
set scan_enable_fanout 12
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_no_end_pattern {*stage1*}

# Placement
set place_density 0.62

# Clock tree: buffers only, with the checkpoint macros' clock pins hung on
# its leaves; the lanes are sinks balanced by their own insertion delay
set macro_clock_pins {clk}
set clock_estimate_layer M5
# BUFx12f leaves stay at the top. With BUFx4 and BUFx8 leaves, as in the
# lane, the tree's registers were clocked about 55 ps later at the same
# placement, and the reset's pin-to-synchronizer bound, whose arrival counts
# from their mean clock arrival, failed (runs/power.rst)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set clock_cluster_size 24

# Repair after the tree and on the routed wires, with both corners loaded
set setup_margin 10
# The top's own timing counts input budgets from its registers' mean clock
# arrival, but the lanes' registers, which the block's mean includes, are
# clocked about 40 ps earlier at FF behind the top's clock gates. Flat
# timing then read -2.2 ps of hold on inputs padded to 12 ps here, so the
# margin covers that difference
set hold_margin 20
set hold_missed_only 1
# Sign-off has read the top's paths into the lanes about 20 ps below the
# flow's extraction, so the routed repair aims further
set routed_setup_margin 25

# Routing: capacity held back by layer for pin access, and the worst
# setup slack at global route from which detailed routing goes ahead (ps).
# The global route's estimate puts the top's registers 60 to 115 ps later
# against the lanes' clock pins than extraction does, so paths into the
# lanes read that much worse there, and the floor allows for it. Repair on
# the extracted routes closes what is left.
set route_layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_setup_floor -100

# Electrical repair on the global routes buffers some 8,000 nets into and
# over the lanes against their neighbours' coupling, which no limit asks
# for, and costs 500 ps that setup repair then has to win back. Placement
# and the tree's repair already meet the slew and load limits, so it is
# left out here.
set route_repair_design 0

# Layout picture
set picture_hidden_layers {M1 M2 M3 M4 M5 M6 M7}
set picture_width 7000
