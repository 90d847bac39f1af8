include = "signoff/kokako_eq.limits.toml"
design = "design.json"

[files]
synth = "build/kokako_eq/synth.v"
def = "build/kokako_eq/final.def"
gds = "build/kokako_eq/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/eq_slice.lef"
gds = "build/eq_slice/final.gds"
lib = { slow = "build/eq_slice/eq_slice_ss.lib", fast = "build/eq_slice/eq_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kokako_eq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokako_eq/shift.sdc"]

# Scan ports carry no functional data; in func a small budget keeps every
# endpoint timed without binding the layout.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clocks, resets and the test mode pin have no delay in func
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, each into its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
