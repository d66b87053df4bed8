# Timing-driven global placement and placed timing at the slow corner

source flow/common/setup.tcl
read_db [file join $build_dir scan.odb]
read_timing_setup

set place_dir [file join $build_dir place]
file mkdir $place_dir

# Port buffers; scan_en has its own tree already
buffer_ports

global_placement -timing_driven -density $place_density

# Electrical and setup repair, then legal rows
# Setup repair runs before the tree here so that the trial shows what the
# long spine nets cost once they are buffered, not the raw wire
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

check_constrained [file join $place_dir check_setup.rpt]
check_macros
check_supplies
write_checkpoint_files place

# Placed timing: ideal clocks, derates and uncertainty from the constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $place_dir setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $place_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $place_dir electrical.rpt]
report_design_area > [file join $place_dir area.rpt]

write_figures place [file join $place_dir figures.json]

# Congestion by a trial global route, which is not kept
global_route -allow_congestion -verbose
