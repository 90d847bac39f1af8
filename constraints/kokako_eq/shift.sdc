# times in ps, loads in fF

# clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own delays take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock crossings, held words behind toggle synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the same crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets, each into its reset synchronizer, as in func
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# the resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# every port at a quarter of the shift period; chain 55 and ahb are on hclk
source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival clk]
set fabric_side [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[55]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[55]}]
set sample_inputs [delete_from_list [all_inputs] [concat [get_ports {clk hclk}] $fabric_inputs]]
set sample_outputs [delete_from_list [all_outputs] $fabric_outputs]
set_input_delay {*}$sample_side -max 2500 $sample_inputs
set_input_delay {*}$sample_side -min 0 $sample_inputs
set_output_delay {*}$sample_side -max 2500 $sample_outputs
set_output_delay {*}$sample_side -min 0 $sample_outputs
set_input_delay {*}$fabric_side -max 2500 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 2500 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs
