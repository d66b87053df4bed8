# Global route, timing repair on its wires, then detailed route

source flow/common/setup.tcl
read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_timing_setup
set_layers

set route_dir [file join $build_dir route]
file mkdir $route_dir

# Global route
# The adjustments hold back part of each layer for the detailed router's
# pin access and vias; they are set from the congestion report of the
# placement's trial route.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $route_dir congestion.rpt] -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental

check_placement -verbose
write_checkpoint_files groute

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $route_dir groute_setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $route_dir groute_hold.rpt]
report_wire_length -summary -global_route > [file join $route_dir groute_wire.rpt]
write_figures groute [file join $route_dir groute_figures.json]

# Detailed routing starts only from a route that nearly meets timing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup_slack < $route_setup_floor || $hold_slack < 0} {
  error "global route: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps; not routing in detail"
}

# Antennas, then detailed route
check_antennas -report_file [file join $route_dir antenna_groute.rpt]
detailed_route -output_drc [file join $route_dir drc_first.rpt] -verbose 1

# Repair on the extracted wires
# The global route's estimate misjudges the clock nets by tens of ps, so one
# more round of repair runs on the extracted routes, and the router mends
# the nets that it touched.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $route_dir route.spef]
foreach view_corner $timing_corners {
  read_spef -corner $view_corner [file join $route_dir route.spef]
}
write_figures route_extracted [file join $route_dir extracted_figures.json]
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $route_dir drc.rpt] -verbose 1

check_placement -verbose
write_checkpoint_files route
