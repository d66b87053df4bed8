# Fill, final database, DEF and netlist, then parasitics and routed timing

source flow/common/setup.tcl
read_db [file join $build_dir route.odb]
set ::clock_tree_built 1
read_timing_setup

set final_dir [file join $build_dir final]
file mkdir $final_dir

# Fill every gap in the rows, taps kept
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches
write_checkpoint_files final

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction; they are kept apart for the level above.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach view_corner $::env(SPEF_CORNERS) {
  write_spef [file join $build_dir final_$view_corner.spef]
}
foreach view_corner $timing_corners {
  read_spef -corner $view_corner [file join $build_dir final_$view_corner.spef]
}

# Routed timing and figures
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $final_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $final_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $final_dir electrical.rpt]
report_clock_skew -digits 1 > [file join $final_dir skew.rpt]
report_design_area > [file join $final_dir area.rpt]
report_wire_length -summary -detailed_route > [file join $final_dir wire.rpt]
detailed_route -check_only -output_drc [file join $final_dir drc.rpt] -verbose 0
write_figures final [file join $final_dir figures.json]
