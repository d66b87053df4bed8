# prf_lane settings by stage

set design prf_lane
set macro_masters {fakeregfile_64x64}
set hard_blocks {}

# Floorplan: the outline follows from the area at the final stage. The
# cells, taps and buffers of the last routed lane measured 4,146.1 um2 (lane
# run L7, runs/lane-backend.rst); the macros' area is read from their views.
# The core holds them at the utilization target with the long edge north.
set final_cell_area 4146.1
set utilization_target 46
set core_aspect 2.0
set core_margin 1.08
# Die edges on a common multiple of the site (0.054 um) and the M5 pin
# tracks (0.048 um), rows of 0.27 um
set die_width_grid 0.432
set row_height 0.27
set stack_layers {M1 M6}
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6

# Register file macros: facing pairs along the south edge
set macro_pair_channel 8.0
set macro_south_gap 2.16
set macro_halo 1.08

# Pins: data on the north edge, control and status on the south edge
set pin_layer M5
set pin_edge_margin 2.0
set north_pins {wb_data opd_data opd_valid opd_perr}
set south_west_pins {scan_in ctl_rd_en ctl_rd_addr ctl_opd_valid ctl_opd_src ctl_merge_sel ctl_par_en}
set south_centre_pins {scan_en clk rst_n}
set south_east_pins {ctl_wb_valid ctl_wr_en ctl_wr_addr ctl_wr_src ctl_ld_en ctl_ld_bank ctl_ld_entry sts_perr scan_out}

# Supply grid
set strap_pitch 5.4

# Scan: the clock of each chain by scan port, and no partitions to pass through
set scan_chain_clocks {clk clk clk clk}
set scan_chain_count [llength $scan_chain_clocks]
set scan_chain_limit 1500
set block_chain_count 0
set hard_block_order {}

# Scan enable tree
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# First stage of the synchronizer wrapper, kept off the chain ends
set scan_no_end_pattern {*stage1*}

# Placement
set place_density 0.62

# Clock tree: buffers only, with the macros' clock pins hung on its leaves
set macro_clock_pins {rclk wclk}
set clock_estimate_layer M5
# Leaves of BUFx4 and BUFx8 in clusters of up to 32 sinks at a 60 ps slew
# drew about 15% less clock power at placement than BUFx12f leaves at
# 50 ps, for a clock-pin slew well inside sign-off's limit (runs/power.rst)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 60
set clock_cluster_size 32

# Repair after the tree and on the routed wires, with both corners loaded
set setup_margin 10
set hold_margin 15
set routed_setup_margin 5

# Routing: capacity held back by layer for pin access, and the worst
# setup slack at global route from which detailed routing goes ahead (ps).
# Extraction after detailed routing has read 15 to 35 ps better than the
# global route's estimate on both levels, so the floor sits below zero.
set route_layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1}
set route_setup_floor -30
set route_repair_design 1

# Layout picture
set picture_hidden_layers {M1 M2 M3 M4}
set picture_width 2400
