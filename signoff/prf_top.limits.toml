# Navigatrix-PRF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222222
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

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["ren_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.500]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload with requests spread across banks
[[goal]]
figure = "bench_read_rate"
min = 8.0

[[goal]]
figure = "bench_write_rate"
min = 4.0

[[goal]]
figure = "bench_alloc_rate"
min = 4.0

# Outline set at RTL freeze: four lanes of about 13,600 um2 in a row with
# 10 um channels, the checkpoint macros at the west end, about 753 x 130 um
[[goal]]
figure = "die_area_um2"
max = 100000

# Power on the sustained workload at TT, with the four lanes: 4 x 26 mW of
# lanes, 6 mW of checkpoint macros and at most 16 mW of the top's own cells
[[goal]]
figure = "power_mw"
max = 126.0
