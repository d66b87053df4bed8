# Counts the arrivals that the timer keeps at every pin of one top revision
# at SS in mode func, and prints the spread of the late arrivals at the pins
# named in PINS. It explains the sign-off audits' run times; it judges
# nothing. DIR is the revision's layout folder (build/top, build/eco1,
# build/eco2), with final.v and final_SS.spef; OUT is the file for the
# counts, one line a pin: name, level, arrivals (rise and fall, min and max).
#   DIR=build/eco2 OUT=counts.txt PINS="_31503_/Y" sta -no_splash -threads 1 -exit scripts/arrival_counts.tcl
foreach name {DIR OUT} {
  if {![info exists ::env($name)]} {
    puts "arrival_counts: FAIL, $name is not set"
    exit 1
  }
}
set dir $::env(DIR)
foreach path [list $dir/final.v $dir/final_SS.spef build/abstract/prf_lane_SS.lib] {
  if {![file exists $path]} {
    puts "arrival_counts: FAIL, $path is missing"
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
report_checks -path_delay max -group_path_count 1 > /dev/null
puts "arrival_counts $dir: path arrivals [sta::path_count]"

set out [open $::env(OUT) w]
set pins 0
set total 0
set it [sta::vertex_iterator]
while {[$it has_next]} {
  set vertex [$it next]
  set count 0
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} { $paths next; incr count }
      $paths finish
    }
  }
  puts $out "[get_full_name [$vertex pin]] [$vertex level] $count"
  incr pins
  incr total $count
}
$it finish
close $out
puts "arrival_counts $dir: $pins pins, $total arrivals counted"
if {$total != [sta::path_count]} {
  puts "arrival_counts: FAIL, the pins' counts add up to $total, not [sta::path_count]"
  exit 1
}

# Late arrivals at each named pin, in ps: how many, the latest, the tenth
# latest, the median and the earliest
set names [expr {[info exists ::env(PINS)] ? $::env(PINS) : {}}]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "arrival_counts: FAIL, pin $name is missing"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set arrivals {}
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} { lappend arrivals [expr {[[$paths next] arrival] * 1e12}] }
    $paths finish
    set arrivals [lsort -real -decreasing $arrivals]
    set n [llength $arrivals]
    if {$n == 0} {
      puts [format "arrival_counts %s: %s %s, no late arrival" $dir $name $rf]
      continue
    }
    puts [format "arrival_counts %s: %s %s (%s): %d late arrivals, latest %.1f ps, 10th %.1f, median %.1f, earliest %.1f" \
            $dir $name $rf [get_property [$pin instance] ref_name] $n [lindex $arrivals 0] \
            [lindex $arrivals [expr {min(9, $n - 1)}]] [lindex $arrivals [expr {$n / 2}]] [lindex $arrivals end]]
  }
}
