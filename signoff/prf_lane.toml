include = "signoff/prf_lane.limits.toml"
design = "designs/prf_lane.json"

[files]
synth = "build/lane/synth/prf_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Needed by the top's RTL, which the lane's bench runs around it
[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_lane.shift.sdc"]

# Port budgets derived from the top's in the specification
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["ctl_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
