# prf_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111.111 [get_ports clk]

# AXI4-Lite clock, divided from the core clock outside the block: every other
# rising edge of clk, so the two are timed together with no exception
create_clock -name axi_clk -period 2222.222 -waveform {0 1111.111} [get_ports axi_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# Mode
# Functional mode holds the scan enable low, so only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The checkpoint macros have a typical view only, so they get twice the cell
# derate to cover the slow corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Rename
set_input_delay {*}$core -max 550 [get_ports ren_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports ren_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports ren_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ren_* -filter "direction == output"]

# Issue
set_input_delay {*}$core -max 500 [get_ports iss_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports iss_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports iss_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports iss_* -filter "direction == output"]

# Writeback
set_input_delay {*}$core -max 610 [get_ports wb_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports wb_* -filter "direction == input"]
set_output_delay {*}$core -max 445 [get_ports wb_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports wb_* -filter "direction == output"]

# Operands
set_output_delay {*}$core -max 445 [get_ports opd_*]
set_output_delay {*}$core -min 0 [get_ports opd_*]

# Load return
set_input_delay {*}$core -max 390 [get_ports ld_in*]
set_input_delay {*}$core -min 0 [get_ports ld_in*]
set_output_delay {*}$core -max 390 [get_ports ld_out*]
set_output_delay {*}$core -min 0 [get_ports ld_out*]

# AXI4-Lite at half its period
set_input_delay {*}$axi -max 1111.111 [get_ports axi_* -filter "direction == input && name != axi_clk"]
set_input_delay {*}$axi -min 0 [get_ports axi_* -filter "direction == input && name != axi_clk"]
set_output_delay {*}$axi -max 1111.111 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports axi_* -filter "direction == output"]

# Core reset and scan ports
set_input_delay {*}$core -max 610 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers. The wire to that stage is bounded to
# one period of its clock, and the hold check goes, since the synchronizer
# takes the edge in either cycle.
set_max_delay 1111.111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2222.222 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
