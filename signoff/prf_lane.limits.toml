# Navigatrix-PRF lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at 46% utilization, set at RTL freeze: 6,018.7 um2 of cells and
# macros at the final stage need a core of 13,084 um2, about 13,600 um2 of die
# at 2:1 with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
min = 13000
max = 14000

# Power on the sustained workload at TT, with each macro at its analysis
# figure: 12 mW of macros and at most 14 mW of cells
[[goal]]
figure = "power_mw"
max = 26.0
