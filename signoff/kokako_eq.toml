include = ["signoff/kokako_eq.limits.toml", "signoff/kokako_eq.bumps.toml"]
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
lib = { slow = "build/eq_slice/eq_slice_ss.lib", typical = "build/eq_slice/eq_slice_tt.lib", fast = "build/eq_slice/eq_slice_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_clk.settings_ack", "u_regfile.u_clk.status_request", "u_regfile.u_hclk.settings_request", "u_regfile.u_hclk.status_ack"]
modes = ["func"]
reason = "toggle handshakes of the settings and status words, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_clk.clk_in_reset"]
modes = ["func"]
reason = "the sample side's reset state, held for many cycles, into a two-stage synchronizer of the AHB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_hclk.reset_n"]
to = ["u_regfile.u_clk.u_hclk_sync.stage1"]
modes = ["func"]
reason = "the AHB side's active state into a two-stage synchronizer of the sample side"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_clk.status_word"]
modes = ["func"]
reason = "status word held while its request toggle crosses; the AHB side loads it once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_hclk.settings_word"]
modes = ["func"]
reason = "settings word held while its request toggle crosses; the sample side loads it once the toggle is synchronized"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register field reaches these read-data bits and the ID value has them low, so they read zero in every read, as reserved bits must"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map decodes word addresses, treats NONSEQ and SEQ alike, and no writable field lies above bit 19"

# The top bench holds twelve runs, the most a bench may have, so the case of
# clk resets with observe set runs as a second bench of the same files.
[[extra_bench]]
top = "kokako_eq_tb"
files = ["tb/kokako_eq_tb.sv"]
plusargs = ["+test=observe_reset"]

# A product valid register that leaves reset high shows at the ports only as
# one extra fec_valid cycle after a clk reset, and only when the resent
# observe setting arrives at the earliest, 11 clk edges after rst_n rises,
# which depends on the phase of hclk. The second bench's case catches it. A
# failing run ends the coverage and mutant checks in an error rather than a
# failed item, so the fault is judged by the project's own run of that case.
[[fault]]
name = "fir_product_valid_reset"
patch = "tests/cases/faults/fir_product_valid_reset.patch"
command = "make case-bench"
says = "case_bench: observe_reset FAIL"
