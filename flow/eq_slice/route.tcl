source flow/eq_slice/corners.tcl
source flow/eq_slice/settings.tcl
source flow/common/decaps.tcl
set_thread_count 8

read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_constraints constraints/eq_slice/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]

# clock nets kept off M2 and M3, where the pin access crowds
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route, then repair on its wires
global_route -congestion_report_file $::env(OUT)_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Sign-off's extracted hold on the scan input ports read 8 ps under these
# global-route wires, and missed by 4.8 ps at a margin of 8.
repair_timing -hold -hold_margin 18
detailed_placement
global_route -end_incremental
check_placement -verbose

# decaps before the wires, beside the clock's leaf buffers and the FIR's
# multipliers first, none in the channel beside the SRAM pins
set units [$block getDbUnitsPerMicron]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend channels [list [expr {[$box xMin] / double($units) - $sram_halo - $sram_channel}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
insert_decaps [expr {$decap_ratio * [clock_network_cap]}] \
  [concat [clock_leaf_buffers] [register_cone u_fir.product_q*]] $decap_reach $channels
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $::env(OUT)_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $::env(OUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: router violations $violations"
global_connect

estimate_parasitics -global_routing
source flow/common/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
