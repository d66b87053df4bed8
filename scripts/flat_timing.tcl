# Flat timing of the assembled top: CORNER (SS or FF), MODE (func or shift), STAGE (default the latest)

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Latest stage with a top netlist, unless STAGE names one
set stage ""
foreach candidate {final route cts place} {
  if {$stage eq "" && [file exists build/top/$candidate.v]} {
    set stage $candidate
  }
}
set stage [setting STAGE $stage]

set top_netlist [setting TOP_NETLIST build/top/$stage.v]
set lane_netlist [setting LANE_NETLIST build/lane/$stage.v]
set top_spef [setting TOP_SPEF build/top/${stage}_$corner.spef]
set lane_spef [setting LANE_SPEF build/lane/${stage}_$corner.spef]
set sdc [setting SDC constraints/prf_top.$mode.sdc]
set out_dir [setting OUT build/own/flat]
file mkdir $out_dir
set name ${stage}_${mode}_$corner

# A missing netlist or parasitics file stops the run, and that is a failure
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $path]} {
    puts "flat_timing $name: FAIL, could not run: $path is missing"
    exit 1
  }
}

# Cell and macro views at the corner; the lanes come in as netlists, not as their timing models
source flow/common/kit.tcl
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
  read_liberty [kit_macro_lib $macro]
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design prf_top

# Each level's own parasitics, the lanes' under their instance paths
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every net with a load must carry extracted parasitics; a driver whose net
# has no load (an unused full-adder carry) needs none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend unannotated $pin_name
  }
}
set unannotated_count [llength $unannotated]
set report_file [file join $out_dir $name.rpt]
set report [open $report_file w]
puts $report "Drivers of loaded nets without parasitics: $unannotated_count"
foreach pin_name $unannotated {
  puts $report "  $pin_name"
}
close $report

# Worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [format %.1f [sta::time_sta_ui $setup]]
set hold_ps [format %.1f [sta::time_sta_ui $hold]]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Ports or pins whose base name matches none of the patterns
proc boundary_pins {objects names} {
  set kept {}
  foreach object $objects {
    set base [regsub {\[\d+\]$} [get_name $object] ""]
    set skip 0
    foreach pattern $names {
      if {[string match $pattern $base]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $object
    }
  }
  return $kept
}

# Clock arrival at every register, for the skew and insertion figures. A
# register on a port path of its own level is marked: the top's ports, or
# the pins of the lane that holds it. Clock and scan pins reach every
# register and mark none.
if {$mode eq "func"} {
  set not_ports {clk axi_clk scan_en scan_in* scan_out*}
  set boundaries [list \
    [boundary_pins [get_ports -filter "direction == input"] $not_ports] \
    [boundary_pins [get_ports -filter "direction == output"] $not_ports]]
  foreach lane $lanes {
    lappend boundaries \
      [boundary_pins [get_pins $lane/* -filter "direction == input"] $not_ports] \
      [boundary_pins [get_pins $lane/* -filter "direction == output"] $not_ports]
  }
  set port_registers {}
  foreach {inputs outputs} $boundaries {
    foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs timing] {
      dict set port_registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs timing] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  set arrivals [open [file join $out_dir clock_${stage}_$corner.txt] w]
  puts $arrivals "# clock level register early_ps late_ps port_register"
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [$pin instance]
      if {[string match ICG* [[$cell cell] name]] || [[$cell cell] name] in {fakeregfile_64x64 fakeram7_64x256}} continue
      set vertex [lindex [$pin vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$late eq "NULL" || $early eq "NULL"} continue
      set instance [get_full_name $cell]
      set level [expr {[regexp {^(u_lane\d)/} $instance -> lane_name] ? $lane_name : "top"}]
      set port [dict exists $port_registers $instance]
      puts $arrivals "[get_name $clock] $level $instance [format %.1f [sta::time_sta_ui [$early arrival]]]\
        [format %.1f [sta::time_sta_ui [$late arrival]]] $port"
    }
  }
  close $arrivals
}

set figures [open [file join $out_dir $name.json] w]
puts $figures "{\"stage\": \"$stage\", \"mode\": \"$mode\", \"corner\": \"$corner\", \"setup_wns_ps\": $setup_ps,\
  \"setup_tns_ps\": $setup_tns, \"hold_wns_ps\": $hold_ps, \"hold_tns_ps\": $hold_tns, \"unannotated_nets\": $unannotated_count}"
close $figures

set misses {}
if {$setup_ps < 0} {
  lappend misses "setup $setup_ps ps (TNS $setup_tns)"
}
if {$hold_ps < 0} {
  lappend misses "hold $hold_ps ps (TNS $hold_tns)"
}
if {$unannotated_count > 0} {
  lappend misses "$unannotated_count loaded nets without parasitics"
}
set summary "setup $setup_ps ps, hold $hold_ps ps, $unannotated_count unannotated nets"
if {[llength $misses]} {
  puts "flat_timing $name: FAIL, [join $misses {, }] (see $out_dir/$name.rpt)"
  exit 1
}
puts "flat_timing $name: PASS, $summary"
