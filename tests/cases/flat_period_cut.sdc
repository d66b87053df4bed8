# Functional constraints with the core clock cut from 1111 to 800 ps
source constraints/prf_top.func.sdc
create_clock -name clk -period 800 [get_ports clk]
