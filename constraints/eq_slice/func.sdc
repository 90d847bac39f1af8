# times in ps, loads in fF

# clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# row station budgets
# Every slice port is registered at the slice edge, and the row station
# registers sit 2 to 4 um away, so the station side needs little more than a
# clock-to-output or a setup time. Inputs arrive at 60% of the period and
# outputs are needed at 40%, which leaves the top 533 ps for each crossing and
# the slice 355 ps from pin to register. The minimum delays are 0, so hold is
# closed inside the slice whatever the station launches.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 533.3 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 533.3 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
