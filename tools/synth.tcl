# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUTDIR RTL_FILES..

lassign $argv level out_dir
set rtl_sources [lrange $argv 2 end]

source flow/common/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir

set_thread_count 8

# Standard cells at the slow corner, then the macros, whose views are in ns
foreach lib [kit_cell_libs SS] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty [kit_macro_lib $macro]
}
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/abstract"}]
foreach block $hard_blocks {
  read_liberty [file join $abstract_dir ${block}_SS.lib]
}
set_dont_use $kit_dont_use

# Registers keep their names and polarity for the equivalence check and the
# register checks of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources: the package first, and no module that a macro view provides
set packages [lsearch -all -inline -glob $rtl_sources *_pkg.sv]
set modules [lsearch -all -inline -not -glob $rtl_sources *_pkg.sv]
foreach macro $macro_masters {
  set modules [lsearch -all -inline -not -glob $modules */$macro.*]
}
set read_options [list -top $design]
foreach block $hard_blocks {
  lappend read_options -blackbox $block
}
read_rtl {*}$read_options {*}$packages {*}$modules

read_sdc -read_dir /opt/signoff constraints/$design.func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$design.v
