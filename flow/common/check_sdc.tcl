# Constraint checks of a placed level against one SDC: LEVEL and SDC name them

source flow/common/setup.tcl
read_db [file join $build_dir place.odb]
read_constraints $::env(SDC)
source $kit_rc_file
check_constrained [file join $build_dir check_sdc.rpt]
