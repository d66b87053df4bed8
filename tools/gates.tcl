# Synthesis of an ECO's own gate module for the routed base:
# gatesyn tools/gates.tcl TOP OUTDIR SOURCE..
# Same cells and rules as the block's synthesis, at the slow corner; the
# module is combinational, timed from a virtual clock of the block's period.

lassign $argv top out_dir
set sources [lrange $argv 2 end]

source flow/common/kit.tcl
file mkdir $out_dir
set_thread_count 1

foreach lib [kit_cell_libs SS] {
  read_liberty $lib
}
set_dont_use $kit_dont_use
set_design_rules -same_polarity
read_rtl -top $top {*}$sources

set sdc [file join $out_dir gates.sdc]
set handle [open $sdc w]
puts $handle "create_clock -name virtual -period 1.111"
puts $handle "set_input_delay 0.25 -clock virtual \[all_inputs\]"
puts $handle "set_output_delay 0.6 -clock virtual \[all_outputs\]"
close $handle
read_sdc $sdc

synthesize -stages [file join $out_dir stages]
report_cell_usage -flat > [file join $out_dir cells.rpt]
write_netlist [file join $out_dir $top.v]
