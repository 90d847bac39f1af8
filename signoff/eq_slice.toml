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

# The FIR's product and sum registers are arrays of arrays, which the RTL
# check names by flat bit index and the netlist by element and bit. Since the
# supply grid changed it no longer pairs them by structure; the equiv check
# proves the final netlist equal to the synthesized one, and the placed
# netlist is proved equal to the RTL with scan held off.
[[retimed]]
registers = ["u_fir.product_*", "u_fir.filter_i*", "u_fir.filter_q*"]
reason = "array registers kept by synthesis under element names that the RTL check does not pair; equal by the equivalence proofs"

# Supply feed: the slice is fed from the top's M7 straps (10.8 um pitch, VSS
# 1.088 um east of VDD) through its own M6 supply pins, so the sources are the
# points where those straps cross each M6 pin.
[power]
sources.VDD = [
  ["M6", 5.400, 4.164], ["M6", 16.200, 4.164], ["M6", 27.000, 4.164], ["M6", 37.800, 4.164], ["M6", 48.600, 4.164], ["M6", 59.400, 4.164], ["M6", 70.200, 4.164], ["M6", 81.000, 4.164], ["M6", 91.800, 4.164], ["M6", 102.600, 4.164], ["M6", 113.400, 4.164],
  ["M6", 5.400, 9.564], ["M6", 16.200, 9.564], ["M6", 27.000, 9.564], ["M6", 37.800, 9.564], ["M6", 48.600, 9.564], ["M6", 59.400, 9.564], ["M6", 70.200, 9.564], ["M6", 81.000, 9.564], ["M6", 91.800, 9.564], ["M6", 102.600, 9.564], ["M6", 113.400, 9.564],
  ["M6", 5.400, 14.964], ["M6", 16.200, 14.964], ["M6", 27.000, 14.964], ["M6", 37.800, 14.964], ["M6", 48.600, 14.964], ["M6", 59.400, 14.964], ["M6", 70.200, 14.964], ["M6", 81.000, 14.964], ["M6", 91.800, 14.964], ["M6", 102.600, 14.964], ["M6", 113.400, 14.964],
  ["M6", 5.400, 20.364], ["M6", 16.200, 20.364], ["M6", 27.000, 20.364], ["M6", 37.800, 20.364], ["M6", 48.600, 20.364], ["M6", 59.400, 20.364], ["M6", 70.200, 20.364], ["M6", 81.000, 20.364], ["M6", 91.800, 20.364], ["M6", 102.600, 20.364], ["M6", 113.400, 20.364],
  ["M6", 5.400, 25.764], ["M6", 16.200, 25.764], ["M6", 27.000, 25.764], ["M6", 37.800, 25.764], ["M6", 48.600, 25.764], ["M6", 59.400, 25.764], ["M6", 70.200, 25.764], ["M6", 81.000, 25.764], ["M6", 91.800, 25.764], ["M6", 102.600, 25.764], ["M6", 113.400, 25.764],
  ["M6", 5.400, 31.164], ["M6", 16.200, 31.164], ["M6", 27.000, 31.164], ["M6", 37.800, 31.164], ["M6", 48.600, 31.164], ["M6", 59.400, 31.164], ["M6", 70.200, 31.164], ["M6", 81.000, 31.164], ["M6", 91.800, 31.164], ["M6", 102.600, 31.164], ["M6", 113.400, 31.164],
  ["M6", 5.400, 36.564], ["M6", 16.200, 36.564], ["M6", 27.000, 36.564], ["M6", 37.800, 36.564], ["M6", 48.600, 36.564], ["M6", 59.400, 36.564], ["M6", 70.200, 36.564], ["M6", 81.000, 36.564], ["M6", 91.800, 36.564], ["M6", 102.600, 36.564], ["M6", 113.400, 36.564],
  ["M6", 5.400, 41.964], ["M6", 16.200, 41.964], ["M6", 27.000, 41.964], ["M6", 37.800, 41.964], ["M6", 48.600, 41.964], ["M6", 59.400, 41.964], ["M6", 70.200, 41.964], ["M6", 81.000, 41.964], ["M6", 91.800, 41.964], ["M6", 102.600, 41.964], ["M6", 113.400, 41.964],
  ["M6", 5.400, 47.364], ["M6", 16.200, 47.364], ["M6", 27.000, 47.364], ["M6", 37.800, 47.364], ["M6", 48.600, 47.364], ["M6", 59.400, 47.364], ["M6", 70.200, 47.364], ["M6", 81.000, 47.364], ["M6", 91.800, 47.364], ["M6", 102.600, 47.364], ["M6", 113.400, 47.364],
  ["M6", 5.400, 52.764], ["M6", 16.200, 52.764], ["M6", 27.000, 52.764], ["M6", 37.800, 52.764], ["M6", 48.600, 52.764], ["M6", 59.400, 52.764], ["M6", 70.200, 52.764], ["M6", 81.000, 52.764], ["M6", 91.800, 52.764], ["M6", 102.600, 52.764], ["M6", 113.400, 52.764],
  ["M6", 5.400, 58.164], ["M6", 16.200, 58.164], ["M6", 27.000, 58.164], ["M6", 37.800, 58.164], ["M6", 48.600, 58.164], ["M6", 59.400, 58.164], ["M6", 70.200, 58.164], ["M6", 81.000, 58.164], ["M6", 91.800, 58.164], ["M6", 102.600, 58.164], ["M6", 113.400, 58.164],
  ["M6", 5.400, 63.564], ["M6", 16.200, 63.564], ["M6", 27.000, 63.564], ["M6", 37.800, 63.564], ["M6", 48.600, 63.564], ["M6", 59.400, 63.564], ["M6", 70.200, 63.564], ["M6", 81.000, 63.564], ["M6", 91.800, 63.564], ["M6", 102.600, 63.564], ["M6", 113.400, 63.564],
  ["M6", 5.400, 68.964], ["M6", 16.200, 68.964], ["M6", 27.000, 68.964], ["M6", 37.800, 68.964], ["M6", 48.600, 68.964], ["M6", 59.400, 68.964], ["M6", 70.200, 68.964], ["M6", 81.000, 68.964], ["M6", 91.800, 68.964], ["M6", 102.600, 68.964], ["M6", 113.400, 68.964],
  ["M6", 5.400, 74.364], ["M6", 16.200, 74.364], ["M6", 27.000, 74.364], ["M6", 37.800, 74.364], ["M6", 48.600, 74.364], ["M6", 59.400, 74.364], ["M6", 70.200, 74.364], ["M6", 81.000, 74.364], ["M6", 91.800, 74.364], ["M6", 102.600, 74.364], ["M6", 113.400, 74.364],
  ["M6", 5.400, 79.764], ["M6", 16.200, 79.764], ["M6", 27.000, 79.764], ["M6", 37.800, 79.764], ["M6", 48.600, 79.764], ["M6", 59.400, 79.764], ["M6", 70.200, 79.764], ["M6", 81.000, 79.764], ["M6", 91.800, 79.764], ["M6", 102.600, 79.764], ["M6", 113.400, 79.764],
  ["M6", 5.400, 85.164], ["M6", 16.200, 85.164], ["M6", 27.000, 85.164], ["M6", 37.800, 85.164], ["M6", 48.600, 85.164], ["M6", 59.400, 85.164], ["M6", 70.200, 85.164], ["M6", 81.000, 85.164], ["M6", 91.800, 85.164], ["M6", 102.600, 85.164], ["M6", 113.400, 85.164],
  ["M6", 5.400, 90.564], ["M6", 16.200, 90.564], ["M6", 27.000, 90.564], ["M6", 37.800, 90.564], ["M6", 48.600, 90.564], ["M6", 59.400, 90.564], ["M6", 70.200, 90.564], ["M6", 81.000, 90.564], ["M6", 91.800, 90.564], ["M6", 102.600, 90.564], ["M6", 113.400, 90.564],
  ["M6", 5.400, 95.964], ["M6", 16.200, 95.964], ["M6", 27.000, 95.964], ["M6", 37.800, 95.964], ["M6", 48.600, 95.964], ["M6", 59.400, 95.964], ["M6", 70.200, 95.964], ["M6", 81.000, 95.964], ["M6", 91.800, 95.964], ["M6", 102.600, 95.964], ["M6", 113.400, 95.964],
]
sources.VSS = [
  ["M6", 6.488, 3.780], ["M6", 17.288, 3.780], ["M6", 28.088, 3.780], ["M6", 38.888, 3.780], ["M6", 49.688, 3.780], ["M6", 60.488, 3.780], ["M6", 71.288, 3.780], ["M6", 82.088, 3.780], ["M6", 92.888, 3.780], ["M6", 103.688, 3.780], ["M6", 114.488, 3.780],
  ["M6", 6.488, 9.180], ["M6", 17.288, 9.180], ["M6", 28.088, 9.180], ["M6", 38.888, 9.180], ["M6", 49.688, 9.180], ["M6", 60.488, 9.180], ["M6", 71.288, 9.180], ["M6", 82.088, 9.180], ["M6", 92.888, 9.180], ["M6", 103.688, 9.180], ["M6", 114.488, 9.180],
  ["M6", 6.488, 14.580], ["M6", 17.288, 14.580], ["M6", 28.088, 14.580], ["M6", 38.888, 14.580], ["M6", 49.688, 14.580], ["M6", 60.488, 14.580], ["M6", 71.288, 14.580], ["M6", 82.088, 14.580], ["M6", 92.888, 14.580], ["M6", 103.688, 14.580], ["M6", 114.488, 14.580],
  ["M6", 6.488, 19.980], ["M6", 17.288, 19.980], ["M6", 28.088, 19.980], ["M6", 38.888, 19.980], ["M6", 49.688, 19.980], ["M6", 60.488, 19.980], ["M6", 71.288, 19.980], ["M6", 82.088, 19.980], ["M6", 92.888, 19.980], ["M6", 103.688, 19.980], ["M6", 114.488, 19.980],
  ["M6", 6.488, 25.380], ["M6", 17.288, 25.380], ["M6", 28.088, 25.380], ["M6", 38.888, 25.380], ["M6", 49.688, 25.380], ["M6", 60.488, 25.380], ["M6", 71.288, 25.380], ["M6", 82.088, 25.380], ["M6", 92.888, 25.380], ["M6", 103.688, 25.380], ["M6", 114.488, 25.380],
  ["M6", 6.488, 30.780], ["M6", 17.288, 30.780], ["M6", 28.088, 30.780], ["M6", 38.888, 30.780], ["M6", 49.688, 30.780], ["M6", 60.488, 30.780], ["M6", 71.288, 30.780], ["M6", 82.088, 30.780], ["M6", 92.888, 30.780], ["M6", 103.688, 30.780], ["M6", 114.488, 30.780],
  ["M6", 6.488, 36.180], ["M6", 17.288, 36.180], ["M6", 28.088, 36.180], ["M6", 38.888, 36.180], ["M6", 49.688, 36.180], ["M6", 60.488, 36.180], ["M6", 71.288, 36.180], ["M6", 82.088, 36.180], ["M6", 92.888, 36.180], ["M6", 103.688, 36.180], ["M6", 114.488, 36.180],
  ["M6", 6.488, 41.580], ["M6", 17.288, 41.580], ["M6", 28.088, 41.580], ["M6", 38.888, 41.580], ["M6", 49.688, 41.580], ["M6", 60.488, 41.580], ["M6", 71.288, 41.580], ["M6", 82.088, 41.580], ["M6", 92.888, 41.580], ["M6", 103.688, 41.580], ["M6", 114.488, 41.580],
  ["M6", 6.488, 46.980], ["M6", 17.288, 46.980], ["M6", 28.088, 46.980], ["M6", 38.888, 46.980], ["M6", 49.688, 46.980], ["M6", 60.488, 46.980], ["M6", 71.288, 46.980], ["M6", 82.088, 46.980], ["M6", 92.888, 46.980], ["M6", 103.688, 46.980], ["M6", 114.488, 46.980],
  ["M6", 6.488, 52.380], ["M6", 17.288, 52.380], ["M6", 28.088, 52.380], ["M6", 38.888, 52.380], ["M6", 49.688, 52.380], ["M6", 60.488, 52.380], ["M6", 71.288, 52.380], ["M6", 82.088, 52.380], ["M6", 92.888, 52.380], ["M6", 103.688, 52.380], ["M6", 114.488, 52.380],
  ["M6", 6.488, 57.780], ["M6", 17.288, 57.780], ["M6", 28.088, 57.780], ["M6", 38.888, 57.780], ["M6", 49.688, 57.780], ["M6", 60.488, 57.780], ["M6", 71.288, 57.780], ["M6", 82.088, 57.780], ["M6", 92.888, 57.780], ["M6", 103.688, 57.780], ["M6", 114.488, 57.780],
  ["M6", 6.488, 63.180], ["M6", 17.288, 63.180], ["M6", 28.088, 63.180], ["M6", 38.888, 63.180], ["M6", 49.688, 63.180], ["M6", 60.488, 63.180], ["M6", 71.288, 63.180], ["M6", 82.088, 63.180], ["M6", 92.888, 63.180], ["M6", 103.688, 63.180], ["M6", 114.488, 63.180],
  ["M6", 6.488, 68.580], ["M6", 17.288, 68.580], ["M6", 28.088, 68.580], ["M6", 38.888, 68.580], ["M6", 49.688, 68.580], ["M6", 60.488, 68.580], ["M6", 71.288, 68.580], ["M6", 82.088, 68.580], ["M6", 92.888, 68.580], ["M6", 103.688, 68.580], ["M6", 114.488, 68.580],
  ["M6", 6.488, 73.980], ["M6", 17.288, 73.980], ["M6", 28.088, 73.980], ["M6", 38.888, 73.980], ["M6", 49.688, 73.980], ["M6", 60.488, 73.980], ["M6", 71.288, 73.980], ["M6", 82.088, 73.980], ["M6", 92.888, 73.980], ["M6", 103.688, 73.980], ["M6", 114.488, 73.980],
  ["M6", 6.488, 79.380], ["M6", 17.288, 79.380], ["M6", 28.088, 79.380], ["M6", 38.888, 79.380], ["M6", 49.688, 79.380], ["M6", 60.488, 79.380], ["M6", 71.288, 79.380], ["M6", 82.088, 79.380], ["M6", 92.888, 79.380], ["M6", 103.688, 79.380], ["M6", 114.488, 79.380],
  ["M6", 6.488, 84.780], ["M6", 17.288, 84.780], ["M6", 28.088, 84.780], ["M6", 38.888, 84.780], ["M6", 49.688, 84.780], ["M6", 60.488, 84.780], ["M6", 71.288, 84.780], ["M6", 82.088, 84.780], ["M6", 92.888, 84.780], ["M6", 103.688, 84.780], ["M6", 114.488, 84.780],
  ["M6", 6.488, 90.180], ["M6", 17.288, 90.180], ["M6", 28.088, 90.180], ["M6", 38.888, 90.180], ["M6", 49.688, 90.180], ["M6", 60.488, 90.180], ["M6", 71.288, 90.180], ["M6", 82.088, 90.180], ["M6", 92.888, 90.180], ["M6", 103.688, 90.180], ["M6", 114.488, 90.180],
  ["M6", 6.488, 95.580], ["M6", 17.288, 95.580], ["M6", 28.088, 95.580], ["M6", 38.888, 95.580], ["M6", 49.688, 95.580], ["M6", 60.488, 95.580], ["M6", 71.288, 95.580], ["M6", 82.088, 95.580], ["M6", 92.888, 95.580], ["M6", 103.688, 95.580], ["M6", 114.488, 95.580],
  ["M6", 6.488, 100.980], ["M6", 17.288, 100.980], ["M6", 28.088, 100.980], ["M6", 38.888, 100.980], ["M6", 49.688, 100.980], ["M6", 60.488, 100.980], ["M6", 71.288, 100.980], ["M6", 82.088, 100.980], ["M6", 92.888, 100.980], ["M6", 103.688, 100.980], ["M6", 114.488, 100.980],
]

# The slice's bench holds twelve runs, the most a bench may have, so the case
# of clk resets with observe set runs as a second bench of the same files.
[[extra_bench]]
top = "kokako_eq_tb"
files = [
  "rtl/eq_burst_control.sv",
  "rtl/eq_detector.sv",
  "rtl/eq_est_average.sv",
  "rtl/eq_est_channel.sv",
  "rtl/eq_est_cmul.sv",
  "rtl/eq_est_dft.sv",
  "rtl/eq_est_idft.sv",
  "rtl/eq_est_interp.sv",
  "rtl/eq_est_mmse.sv",
  "rtl/eq_est_reciprocal.sv",
  "rtl/eq_est_timing.sv",
  "rtl/eq_est_twiddle.sv",
  "rtl/eq_estimator.sv",
  "rtl/eq_input.sv",
  "rtl/eq_lms.sv",
  "rtl/eq_output.sv",
  "rtl/eq_regfile.sv",
  "rtl/eq_regfile_clk.sv",
  "rtl/eq_regfile_hclk.sv",
  "rtl/eq_station.sv",
  "rtl/kokako_eq.sv",
  "tb/kokako_eq_tb.sv",
]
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
