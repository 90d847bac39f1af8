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
lib = { slow = "build/eq_slice/eq_slice_ss.lib", typical = "build/eq_slice/eq_slice_tt.lib", fast = "build/eq_slice/eq_slice_ff.lib" }

# feed points at the bump sites on the M9 straps, each rail's 50 um apart
[power]
sources.VDD = [["M9", 35.280, 25.000], ["M9", 35.280, 75.000], ["M9", 35.280, 125.000], ["M9", 35.280, 175.000], ["M9", 35.280, 225.000], ["M9", 35.280, 275.000], ["M9", 35.280, 325.000], ["M9", 35.280, 375.000], ["M9", 35.280, 425.000], ["M9", 35.280, 475.000], ["M9", 85.280, 25.000], ["M9", 85.280, 75.000], ["M9", 85.280, 125.000], ["M9", 85.280, 175.000], ["M9", 85.280, 225.000], ["M9", 85.280, 275.000], ["M9", 85.280, 325.000], ["M9", 85.280, 375.000], ["M9", 85.280, 425.000], ["M9", 85.280, 475.000], ["M9", 135.280, 25.000], ["M9", 135.280, 75.000], ["M9", 135.280, 125.000], ["M9", 135.280, 175.000], ["M9", 135.280, 225.000], ["M9", 135.280, 275.000], ["M9", 135.280, 325.000], ["M9", 135.280, 375.000], ["M9", 135.280, 425.000], ["M9", 135.280, 475.000], ["M9", 185.280, 25.000], ["M9", 185.280, 75.000], ["M9", 185.280, 125.000], ["M9", 185.280, 175.000], ["M9", 185.280, 225.000], ["M9", 185.280, 275.000], ["M9", 185.280, 325.000], ["M9", 185.280, 375.000], ["M9", 185.280, 425.000], ["M9", 185.280, 475.000], ["M9", 235.280, 25.000], ["M9", 235.280, 75.000], ["M9", 235.280, 125.000], ["M9", 235.280, 175.000], ["M9", 235.280, 225.000], ["M9", 235.280, 275.000], ["M9", 235.280, 325.000], ["M9", 235.280, 375.000], ["M9", 235.280, 425.000], ["M9", 235.280, 475.000], ["M9", 285.280, 25.000], ["M9", 285.280, 75.000], ["M9", 285.280, 125.000], ["M9", 285.280, 175.000], ["M9", 285.280, 225.000], ["M9", 285.280, 275.000], ["M9", 285.280, 325.000], ["M9", 285.280, 375.000], ["M9", 285.280, 425.000], ["M9", 285.280, 475.000]]
sources.VSS = [["M9", 57.080, 50.000], ["M9", 57.080, 100.000], ["M9", 57.080, 150.000], ["M9", 57.080, 200.000], ["M9", 57.080, 250.000], ["M9", 57.080, 300.000], ["M9", 57.080, 350.000], ["M9", 57.080, 400.000], ["M9", 57.080, 450.000], ["M9", 57.080, 500.000], ["M9", 107.080, 50.000], ["M9", 107.080, 100.000], ["M9", 107.080, 150.000], ["M9", 107.080, 200.000], ["M9", 107.080, 250.000], ["M9", 107.080, 300.000], ["M9", 107.080, 350.000], ["M9", 107.080, 400.000], ["M9", 107.080, 450.000], ["M9", 107.080, 500.000], ["M9", 157.080, 50.000], ["M9", 157.080, 100.000], ["M9", 157.080, 150.000], ["M9", 157.080, 200.000], ["M9", 157.080, 250.000], ["M9", 157.080, 300.000], ["M9", 157.080, 350.000], ["M9", 157.080, 400.000], ["M9", 157.080, 450.000], ["M9", 157.080, 500.000], ["M9", 207.080, 50.000], ["M9", 207.080, 100.000], ["M9", 207.080, 150.000], ["M9", 207.080, 200.000], ["M9", 207.080, 250.000], ["M9", 207.080, 300.000], ["M9", 207.080, 350.000], ["M9", 207.080, 400.000], ["M9", 207.080, 450.000], ["M9", 207.080, 500.000], ["M9", 257.080, 50.000], ["M9", 257.080, 100.000], ["M9", 257.080, 150.000], ["M9", 257.080, 200.000], ["M9", 257.080, 250.000], ["M9", 257.080, 300.000], ["M9", 257.080, 350.000], ["M9", 257.080, 400.000], ["M9", 257.080, 450.000], ["M9", 257.080, 500.000], ["M9", 307.080, 50.000], ["M9", 307.080, 100.000], ["M9", 307.080, 150.000], ["M9", 307.080, 200.000], ["M9", 307.080, 250.000], ["M9", 307.080, 300.000], ["M9", 307.080, 350.000], ["M9", 307.080, 400.000], ["M9", 307.080, 450.000], ["M9", 307.080, 500.000]]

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
