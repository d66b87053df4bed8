include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_eco1.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
abstract = "build/abstract"

[files]
synth = "build/eco1/synth/prf_top.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
# itself removes or moves, listed here from build/eco1/final/changes.txt
[frozen]
start = "build/top/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "_27067_", "_27070_", "_27083_", "_27085_", "_27116_", "_27117_", "_27118_", "_27124_", "_27125_",
  "_27128_", "_27129_", "_27130_", "_27142_", "_27144_", "_27155_", "_27156_", "_27160_", "_27170_",
  "_27171_", "_27175_", "_27177_", "_27178_", "_27180_", "_27182_", "_27183_", "_27184_", "_27185_",
  "_27193_", "_27194_", "_27195_", "_27196_", "_27197_", "_27198_", "_27201_", "_27204_", "_27205_",
  "_27206_", "_27207_", "_27216_", "_27217_", "_27218_", "_27219_", "_27228_", "_27229_", "_27230_",
  "_27231_", "_27240_", "_27241_", "_27242_", "_27243_", "_27252_", "_27253_", "_27254_", "_27255_",
  "_27264_", "_27265_", "_27266_", "_27267_", "_27268_", "_27270_", "_27278_", "_27279_", "_27280_",
  "_27281_", "_27282_", "_27283_", "_27284_", "_27285_", "_27286_", "_27287_", "_27288_", "_27289_",
  "_27290_", "_27291_", "_27292_", "_27293_", "_27294_", "_27295_", "_27296_", "_27302_", "_27303_",
  "_27304_", "_27305_", "_27306_", "_27307_", "_27308_", "_27309_", "_27310_", "_27311_", "_27312_",
  "_27313_", "_27314_", "_27315_", "_27316_", "_27317_", "_27318_", "_27319_", "_27320_", "_27321_",
  "_27322_", "_27323_", "_27324_", "_27325_", "_27326_", "_27327_", "_27328_", "_27329_", "_27335_",
  "_27336_", "_27337_", "_27338_", "_27339_", "_27340_", "_27341_", "_27342_", "_27343_", "_27344_",
  "_27345_", "_27346_", "_27347_", "_27348_", "_27349_", "_27350_", "_27351_", "_27352_", "_27353_",
  "_27354_", "_27358_", "_27362_", "_27363_", "_27364_", "_27366_", "_27370_", "_27371_", "_27372_",
  "_27373_", "_27374_", "_27378_", "_27379_", "_27381_", "_27382_", "_27383_", "_27384_", "_27385_",
  "_27389_", "_27390_", "_27392_", "_27393_", "_27394_", "_27395_", "_27396_", "_27397_", "_27398_",
  "_27399_", "_27400_", "_27402_", "_27403_", "_27404_", "_27405_", "_27406_", "_27408_", "_27409_",
  "_27410_", "_27416_", "_27417_", "_27418_", "_27419_", "_27420_", "_27421_", "_27422_", "_27423_",
  "_27424_", "_27425_", "_27426_", "_27427_", "_27428_", "_27429_", "_27430_", "_27431_", "_27432_",
  "_27433_", "_27434_", "_27435_", "_27436_", "_27437_", "_27438_", "_27439_", "_27440_", "_27441_",
  "_27442_", "_27445_", "_27446_", "_27447_", "_27449_", "_27450_", "_27451_", "_27452_", "_27453_",
  "_27454_", "_27455_", "_27456_", "_27457_", "_27458_", "_27459_", "_27460_", "_27461_", "_27462_",
  "_27463_", "_27464_", "_27465_", "_27466_", "_27467_", "_27536_", "_27537_", "_27538_", "_27539_",
  "_27540_", "_27541_", "_27542_", "_27543_", "_27544_", "_27545_", "_27546_", "_27547_", "_27548_",
  "_27549_", "_27550_", "_27551_", "_28609_", "_28610_", "_28611_", "_28612_", "rebuffer14471",
  "rebuffer14472", "rebuffer14473", "rebuffer14474", "rebuffer14476", "rebuffer14478",
  "rebuffer14479", "rebuffer14480", "rebuffer14481", "rebuffer14483", "rebuffer14486",
  "rebuffer14488", "rebuffer14489", "rebuffer14509", "rebuffer14510", "rebuffer14511",
  "rebuffer14512", "rebuffer14513", "rebuffer14623", "rebuffer9698", "rebuffer9703", "rebuffer9708",
  "rebuffer9713", "rebuffer9715", "rebuffer9716", "rebuffer9717", "rebuffer9719", "rebuffer9721",
  "rebuffer9724", "rebuffer9725", "rebuffer9731", "rebuffer9735", "rebuffer9738", "rebuffer9742",
  "rebuffer9745", "rebuffer9747", "rebuffer9750", "rebuffer9753", "rebuffer9755", "rebuffer9757",
  "rebuffer9760", "rebuffer9762", "rebuffer9765", "remap15674", "remap15689", "remap15692",
  "remap15695", "remap15709", "remap15716", "remap15719", "remap15733", "remap15737", "remap15746",
  "remap15749", "remap15750", "remap15760", "remap15765", "remap15766", "remap15769", "remap15770",
  "remap15773", "remap15776", "remap15787", "remap15790", "remap15791", "remap15792", "remap15793",
  "remap15828", "remap15837", "remap15839", "remap15843", "remap15844", "remap16026", "remap16078",
  "remap16094", "remap16389", "remap16390", "remap16391", "remap16405", "remap16406", "remap16407",
  "remap16408", "remap16409", "remap16410", "remap16411", "remap16412", "remap16413", "remap16414",
  "remap16418", "remap16419", "remap16420", "remap16421", "remap16422", "remap16423", "remap16424",
  "remap16425", "remap16426", "remap16427", "remap16428", "remap16429", "remap16430", "remap16431",
  "remap16432", "remap16433", "remap16434", "remap16435", "remap16436", "remap16437", "remap16439",
  "remap16440", "remap16441", "remap16444", "remap16445", "remap16467", "remap16468", "remap16469",
  "remap16470", "remap16471", "remap16472", "remap16473", "remap16474", "remap16475", "remap16476",
  "remap16477", "remap16479", "remap16480", "remap16481", "remap16482", "remap16483", "remap16484",
  "remap16485", "remap16486", "remap16487", "remap16488", "remap16489", "remap16490", "remap16491",
  "remap16492", "remap16493", "remap16497", "remap16498", "remap16499", "remap16500", "remap16518",
  "remap16519", "remap16520", "remap16521", "remap16522", "remap16523", "remap16524", "remap16525",
  "remap16526", "remap16527", "remap16528", "remap16531", "remap16552", "remap16553", "remap16554",
  "remap16555", "remap16556", "remap16561", "remap16562", "remap16563", "remap16564", "remap16565",
  "remap16579", "remap16580", "remap16581", "remap16582", "remap16583", "remap16584", "remap16586",
  "remap16587", "remap16590", "remap16591", "remap16592", "remap16593", "remap16619", "remap16620",
  "remap16621", "remap16622", "remap16627", "remap16628", "remap16629", "remap16630", "remap16635",
  "remap16636", "remap16637", "remap16638", "remap16646", "remap16647", "remap16648", "remap16649",
  "remap16663", "remap16674", "remap16683", "remap16684", "remap16690", "remap16691", "remap16692",
  "remap16693", "remap16694", "remap16695", "remap16701", "remap16702", "remap16711", "remap16712",
  "remap16722", "remap16723", "remap16724", "remap16725", "remap16726", "remap16727", "remap16728",
  "remap16729", "remap16731", "remap16732", "remap16734", "remap16749",
  "u_read_arb.read_bank_port\\[0\\]$_DFF_P__14800"
]
reason = "the ECO removes the base gates of the old read arbitration that it leaves without a load, with the buffers that fed only them, and the placer moves the base gates that timing repair resized"

# The ECO's own budget: at most 300 cells added or moved against the base
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
