# Per-instance power of one layout stage on a bench's activity, in the table
# format of sign-off's power step (instance, cell, internal_w, switching_w,
# leakage_w, total_w). Run by openroad from the repository root:
#   LEVEL      lane or top (settings from flow/LEVEL.cfg.tcl)
#   DEF        the stage's DEF
#   SAIF       activity of the stage's netlist; SCOPE its instance in the SAIF
#   SPEF       extracted parasitics (final); without it PARASITICS says how
#              to estimate them: global_route (default, a global route of
#              its own) or placement
#   ABSTRACT   folder of the hard blocks' LEF and Liberty (default build/abstract)
#   OUT        the table to write
# The TT Liberty of the kit's cells and the macro views of build/views; the
# functional constraints for the ports' loads and drives and, while the
# parasitics are estimated, the clocks.

set started [clock milliseconds]
proc elapsed {} {
  global started
  format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]
}

set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level.cfg.tcl
set abstract_dir [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "build/abstract"}]
set parasitics [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" ? $::env(PARASITICS) : "global_route"}]
foreach name {DEF SAIF SCOPE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_instances: FAIL, $name is not set"
    exit 1
  }
}
set inputs [list $::env(DEF) $::env(SAIF)]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  lappend inputs $::env(SPEF)
}
foreach block $hard_blocks {
  lappend inputs [file join $abstract_dir $block.lef] [file join $abstract_dir ${block}_TT.lib]
}
foreach macro $macro_masters {
  lappend inputs [kit_macro_lib $macro]
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "power_instances: FAIL, $path is missing"
    exit 1
  }
}

# Views at TT. The macros' and blocks' clock-to-output arcs are read as
# combinational, as sign-off's power step reads them: the activity search
# does not pass a register's clock-to-output arc, so without this the run's
# activity would never reach the logic that a macro or block output drives,
# and that logic would count no power.
proc power_view {source} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
  set copy [file join [file dirname $::env(OUT)] views [file tail $source]]
  file mkdir [file dirname $copy]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "power_instances: [file tail $source], $count clock-to-output arcs read as combinational"
  return $copy
}
foreach lib [kit_cell_libs TT] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty [power_view [kit_macro_lib $macro]]
}
foreach block $hard_blocks {
  read_liberty [power_view [file join $abstract_dir ${block}_TT.lib]]
}
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef [kit_macro_lef $macro]
}
foreach block $hard_blocks {
  read_lef [file join $abstract_dir $block.lef]
}
read_def $::env(DEF)
puts "power_instances: read [file tail $::env(DEF)] at [elapsed] s"

read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $kit_rc_file
  if {$parasitics eq "global_route"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    puts "power_instances: FAIL, PARASITICS is $parasitics, not placement or global_route"
    exit 1
  }
}
puts "power_instances: parasitics ($parasitics) at [elapsed] s"

# The activity comes from the run for every pin, the clock's included, so
# the clocks go once the parasitics are in: as in sign-off's power step,
# which reads only the ports' loads and drives, the activity search then
# passes through the clock tree into the macros and registers
delete_clock [all_clocks]
read_saif -scope $::env(SCOPE) $::env(SAIF)
puts "power_instances: activity at [elapsed] s"

# Every signal pin of a cell with a view must have its activity from the run
set pins 0
set missed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user saif vcd}} {
      lappend missed [get_full_name $pin]
    }
  }
}
puts "power_instances: [expr {$pins - [llength $missed]}] of $pins pins annotated from the run"
if {[llength $missed]} {
  set handle [open $::env(OUT).unannotated w]
  puts $handle [join $missed \n]
  close $handle
  puts "power_instances: FAIL, [llength $missed] pins without activity from the run, such as [lrange $missed 0 4] (all in $::env(OUT).unannotated)"
  exit 1
}

set table [open $::env(OUT).tmp w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
file rename -force $::env(OUT).tmp $::env(OUT)
puts [format "power_instances: %s, %.3f mW in the table, at %s s" $::env(OUT) [expr {$total * 1e3}] [elapsed]]
