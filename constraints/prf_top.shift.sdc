# prf_top, scan shift mode (ps, fF)

# Shift clocks, both at the tester's rate and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# Mode
# Shift mode holds the scan enable high, so every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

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

# Every port at half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_clk"]
set core_inputs [get_ports * -filter "direction == input && name != clk && name != axi_clk && name !~ axi_*"]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$core -max 5000 [get_ports * -filter "direction == output && name !~ axi_*"]
set_output_delay {*}$core -min 0 [get_ports * -filter "direction == output && name !~ axi_*"]
set_output_delay {*}$axi -max 5000 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports axi_* -filter "direction == output"]

# Asynchronous resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers. The wire to that stage is bounded to
# one shift period, and the hold check goes, since the synchronizer takes the
# edge in either cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
