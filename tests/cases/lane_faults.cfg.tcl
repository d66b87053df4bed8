# prf_lane settings with faults: routing above M6, supplies on M7, three chains

set design prf_lane
set macro_masters {fakeregfile_64x64}
set hard_blocks {}

# Floorplan
set die_width 157.032
set die_height 79.11
set core_margin 1.08
set utilization_target 46
set stack_layers {M1 M6}
set signal_layers {M2 M7}
set clock_layers {M4 M6}
set supply_pin_layer M7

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
set scan_chain_clocks {clk clk clk}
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
