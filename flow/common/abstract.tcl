# Partition views for the level above, from the routed database: LEF once,
# and a timing model for CORNER with the extracted parasitics

source flow/common/setup.tcl

# The routed database comes from SOURCE_DIR when given (an ECO revision),
# and the views go to ABSTRACT_DIR when given (the hand-off)
set source_dir [expr {[info exists ::env(SOURCE_DIR)] ? $::env(SOURCE_DIR) : $build_dir}]
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : [file join build abstract]}]
file mkdir $abstract_dir
read_db [file join $source_dir final.odb]

# The model's arcs would carry the port driver's delay inside them, which the
# level above adds again with its own driver, so the copy of the constraints
# for the model has no set_driving_cell
set source_file constraints/$design.func.sdc
set model_sdc [file join $build_dir $design.model.sdc]
set input [open $source_file]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

# Propagated clocks, so that the model carries the tree's insertion delay
# for the level above to balance against
set ::clock_tree_built 1
read_constraints $model_sdc
source $kit_rc_file
read_spef [file join $source_dir final_$corner.spef]

write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
}
