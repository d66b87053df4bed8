# The placed lane with its second macro moved onto the first: check_macros must refuse it

source flow/common/setup.tcl
read_db [file join $build_dir place.odb]
set macros [find_instances $macro_masters]
lassign [[lindex $macros 0] getLocation] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] $y
$moved setPlacementStatus LOCKED
check_macros
