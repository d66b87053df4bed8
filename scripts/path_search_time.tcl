# Times the path searches of one top revision at SS in mode func: one full
# update, every endpoint's worst setup and hold path, the paths from every
# input, and the paths between each pair of clocks. It explains run times; it
# judges nothing. DIR is the revision's layout folder (build/top, build/eco1,
# build/eco2), with final.v and final_SS.spef.
#   DIR=build/eco1 sta -no_splash -threads 1 -exit scripts/path_search_time.tcl
if {![info exists ::env(DIR)]} {
  puts "path_search_time: FAIL, DIR is not set"
  exit 1
}
set dir $::env(DIR)
foreach path [list $dir/final.v $dir/final_SS.spef build/abstract/prf_lane_SS.lib] {
  if {![file exists $path]} {
    puts "path_search_time: FAIL, $path is missing"
    exit 1
  }
}
source flow/common/kit.tcl
foreach lib [kit_cell_libs SS] { read_liberty $lib }
foreach macro {fakeregfile_64x64 fakeram7_64x256} { read_liberty [kit_macro_lib $macro] }
read_liberty build/abstract/prf_lane_SS.lib
read_verilog $dir/final.v
link_design prf_top
read_spef $dir/final_SS.spef
set ::clock_tree_built 1
read_sdc constraints/prf_top.func.sdc
set_propagated_clock [all_clocks]

proc timed {label script} {
  set t0 [clock milliseconds]
  set found [uplevel 1 $script]
  puts [format "path_search_time %s: %-24s %6d paths %8d ms" $::dir $label [llength $found] [expr {[clock milliseconds] - $t0}]]
}
timed "update" { report_checks -path_delay max -group_path_count 1 > /dev/null; list }
puts "path_search_time $dir: tags [sta::tag_count], tag groups [sta::tag_group_count], clock infos [sta::clk_info_count], path arrivals [sta::path_count]"
timed "every end, setup" { sta::find_timing_paths -path_delay max -group_path_count 10000000 }
timed "every end, hold" { sta::find_timing_paths -path_delay min -group_path_count 10000000 }
timed "from every input" { sta::find_timing_paths -path_delay max -group_path_count 10000000 -from [all_inputs] }
foreach from [all_clocks] {
  foreach to [all_clocks] {
    timed "[get_name $from] to [get_name $to]" { sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $from -to $to }
  }
}
