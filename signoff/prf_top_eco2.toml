include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_eco2.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
abstract = "build/abstract"

[files]
synth = "build/eco2/synth/prf_top.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "prf_lane"
lef = "$abstract/prf_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$abstract/prf_lane_SS.lib", typical = "$abstract/prf_lane_TT.lib", fast = "$abstract/prf_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/prf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "pins asserted asynchronously; both edges pass through a two-flop synchronizer in their own domain"


# Unread AXI4-Lite inputs
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "accesses are whole 32-bit words, so address bits 1:0 are not decoded, and no register is wider than 16 bits, so the upper data bits and their strobes have nothing to write"

# The ECO runs on the routed base: the lanes, macros, pins, outline and
# every base cell keep their places, but for the base cells that the ECO
# itself removes or moves, listed here from build/eco2/final/changes.txt
[frozen]
start = "build/top/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "rebuffer15012", "rebuffer15013", "rebuffer5577", "rebuffer5580", "rebuffer5583", "rebuffer5586",
  "rebuffer5588", "rebuffer5590", "rebuffer5591", "rebuffer5593"
]
reason = "the ECO's gates take over the allocation loop's loads of the cap room registers, so it removes the base buffers that then drive nothing (10)"

# The ECO's own budget: at most 300 cells added or moved against the base
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
