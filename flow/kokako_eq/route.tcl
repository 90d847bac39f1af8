source flow/kokako_eq/corners.tcl
source flow/kokako_eq/settings.tcl
source flow/common/decaps.tcl
set_thread_count 12

read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_constraints constraints/kokako_eq/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]
source $::env(ROUTE_HOOK)

# Signals stay on M2 to M7, under the M8 and M9 mesh; clock nets keep off
# M2 and M3, where the pin access crowds.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2

# global route, then hold repair on its wires
# The extracted top read about 4 ps of hold under the placement estimate on
# scan paths in the spine, one of them 0.7 ps short at the fast corner.
global_route -congestion_report_file $::env(OUT)_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable global_text {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
puts "route: after global route [string map {"\n" ", "} [string trim $global_text]]"

# decaps before the wires, beside the clock's leaf buffers first, none in
# the channel beside the SRAM pins
set units [$block getDbUnitsPerMicron]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend channels [list [expr {[$box xMin] / double($units) - $macro_halo_x - 5.0}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
insert_decaps [expr {$decap_ratio * [clock_network_cap]}] [clock_leaf_buffers] $decap_reach $channels
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $::env(OUT)_drc.rpt -droute_end_iter 64 -verbose 1
drt::check_drc -output_file $::env(OUT)_check.rpt
set file [open $::env(OUT)_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: router violations $violations"
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def

estimate_parasitics -global_routing
source flow/kokako_eq/report.tcl
