# Session setup shared by the layout stages: LEVEL names the level

set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level.cfg.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set build_dir [file join build $level]
file mkdir $build_dir

set_thread_count 8
suppress_message PPL 70

# Timing views at one corner, the slow one unless CORNER names another.
# CORNERS loads several side by side, for repair that sees setup and hold at
# once; the first of them then stands in as corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set timing_corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set timing_corners $::env(CORNERS)
  set corner [lindex $timing_corners 0]
  define_corners {*}$timing_corners
}
foreach view_corner $timing_corners {
  set scene [expr {[llength $timing_corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach lib [kit_cell_libs $view_corner] {
    read_liberty {*}$scene $lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$scene [kit_macro_lib $macro]
  }
  foreach block $hard_blocks {
    read_liberty {*}$scene [file join build abstract ${block}_$view_corner.lib]
  }
}

# Physical views, for a stage that starts from a netlist
proc read_physical_views {} {
  global kit_tech_lef kit_cell_lefs macro_masters hard_blocks
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef [kit_macro_lef $macro]
  }
  foreach block $hard_blocks {
    read_lef [file join build abstract $block.lef]
  }
}

# Hold repair; a level that sets hold_missed_only pads only the ends that miss the margin
proc repair_hold {} {
  global hold_margin hold_missed_only
  if {[info exists hold_missed_only] && $hold_missed_only} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Constraints, wires and cell choices once the design is linked
proc read_timing_setup {{mode func}} {
  global design kit_rc_file kit_dont_use
  read_constraints constraints/$design.$mode.sdc
  source $kit_rc_file
  set_dont_use $kit_dont_use
}

# Routing layers, once the tracks are made
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Instances of the given masters, in name order
proc find_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {first second} {
  string compare -nocase [$first getName] [$second getName]
}

# Hardened partitions
proc find_blocks {} {
  global hard_blocks
  return [find_instances $hard_blocks]
}

# Database and DEF checkpoint of a stage
proc write_checkpoint_files {stage} {
  global build_dir design
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  write_verilog [file join $build_dir $stage.v]
}
