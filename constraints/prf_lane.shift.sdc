# prf_lane, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Shift mode holds the scan enable high, so every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only, so they get twice the
# cell derate to cover the slow corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
