# times in ps, loads in fF

# clocks
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls are low in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan shift is timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own delays take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock crossings
# Settings and status cross as held words behind toggle synchronizers, so
# only their delay is bounded, by the sample clock's period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the same crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets, each into its reset synchronizer
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# the resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival clk]
set fabric_side [at_mean_arrival hclk]

# adc bus and burst strobe
set_input_delay {*}$sample_side -max 400 [get_ports adc_data*]
set_input_delay {*}$sample_side -min 0 [get_ports adc_data*]
set_input_delay {*}$sample_side -max 480 [get_ports mac_burst_window]
set_input_delay {*}$sample_side -min 0 [get_ports mac_burst_window]

# soft symbols
set_output_delay {*}$sample_side -max 355 [get_ports fec_*]
set_output_delay {*}$sample_side -min 0 [get_ports fec_*]

# ahb
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_side -max 1000 $ahb_inputs
set_input_delay {*}$fabric_side -min 0 $ahb_inputs
set_output_delay {*}$fabric_side -max 1000 $ahb_outputs
set_output_delay {*}$fabric_side -min 0 $ahb_outputs

# Scan ports carry no functional data. A small budget keeps them timed
# without binding the layout, since the slices' chains run to the top's pins.
# Chain 55 holds the hclk registers, so its ports count from hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$sample_side -max 200 $clk_scan_in
set_input_delay {*}$sample_side -min 0 $clk_scan_in
set_output_delay {*}$sample_side -max 200 $clk_scan_out
set_output_delay {*}$sample_side -min 0 $clk_scan_out
set_input_delay {*}$fabric_side -max 200 [get_ports {scan_in[55]}]
set_input_delay {*}$fabric_side -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$fabric_side -max 200 [get_ports {scan_out[55]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[55]}]
