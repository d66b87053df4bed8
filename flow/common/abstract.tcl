# Partition views for the level above, from the routed database: LEF once,
# and a timing model for CORNER with the extracted parasitics

source flow/common/setup.tcl
read_db [file join $build_dir final.odb]

set abstract_dir [file join build abstract]
file mkdir $abstract_dir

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
read_spef [file join $build_dir final_$corner.spef]

write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
}
