# Early views of the placed lane, so that CI can synthesize the top and hold
# its constraints to the limits without routing the lane: LEF once, and a
# timing model for CORNER with placement parasitics and ideal clocks

source flow/common/setup.tcl
read_db [file join $build_dir place.odb]

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

set model_sdc [file join $build_dir $design.model.sdc]
set input [open constraints/$design.func.sdc]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

read_constraints $model_sdc
source $kit_rc_file
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
}
