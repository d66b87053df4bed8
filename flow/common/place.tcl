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

# Figures
proc share {part whole} {
  expr {$whole ? round(1000.0 * $part / $whole) / 10.0 : 0.0}
}
set block [ord::get_db_block]
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set figures [dict create \
  stage place \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  cells $cells \
  slvt_cells $slvt \
  slvt_pct [share $slvt $cells] \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [share [expr {$cell_area + $macro_area + $physical_area}] $core_area]]

set handle [open [file join $place_dir figures.json] w]
puts $handle "\{"
set lines {}
dict for {key value} $figures {
  lappend lines [format {  "%s": %s} $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
}
puts $handle [join $lines ",\n"]
puts $handle "\}"
close $handle
puts "placed: [join [lmap {key value} $figures {string cat $key=$value}] {, }]"

# Congestion by a trial global route, which is not kept
global_route -allow_congestion -verbose
