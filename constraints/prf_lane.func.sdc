# prf_lane, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111.111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Functional mode holds the scan enable low, so only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Writeback data from the top's north strip
set_input_delay {*}$outside -max 660 [get_ports wb_data*]
set_input_delay {*}$outside -min 0 [get_ports wb_data*]

# Read requests over the spine from the west
set_input_delay {*}$outside -max 650 [get_ports ctl_rd_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_rd_*]

# Controls and writeback valids from the centre registers
set late_controls [get_ports {ctl_wb_valid* ctl_wr_* ctl_ld_* ctl_opd_* ctl_merge_sel* ctl_par_en*}]
set_input_delay {*}$outside -max 400 $late_controls
set_input_delay {*}$outside -min 0 $late_controls

# Synchronous reset from the top's register
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 610 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 505 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Operands to the north edge
set_output_delay {*}$outside -max 505 [get_ports {opd_data* opd_valid* opd_perr*}]
set_output_delay {*}$outside -min 0 [get_ports {opd_data* opd_valid* opd_perr*}]

# Status to the top
set_output_delay {*}$outside -max 600 [get_ports sts_perr]
set_output_delay {*}$outside -min 0 [get_ports sts_perr]
