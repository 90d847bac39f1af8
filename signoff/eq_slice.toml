include = "signoff/eq_slice.limits.toml"
design = "designs/eq_slice.json"

[files]
synth = "build/eq_slice/synth.v"
def = "build/eq_slice/final.def"
gds = "build/eq_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/eq_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_slice/shift.sdc"]

# Row station budgets: every slice port is registered at the slice edge, and
# the station registers sit 2 to 4 um away. Inputs arrive at 60% of the period
# and outputs are needed at 40%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
