source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/eq_slice/settings.tcl

read_db $::env(IN).odb
source flow/common/constraints.tcl
read_constraints constraints/eq_slice/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# first placement
global_placement -timing_driven -density $place_density

# chains by location, four per slice on the one clock
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_ports $chain }
scan_stitch [dict create clk $chain_ports] $scan_chain_limit [expr {round($scan_strip * $units)}] BUFx2_ASAP7_75t_R

# spares over the logic, west of the SRAM channel
set logic_east Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set logic_east [expr {min($logic_east, [[$inst getBBox] xMin] / double($units) - $sram_halo - $sram_channel)}]
  }
}
if {$logic_east == Inf} { error "spares: no $sram_master in the slice" }
place_spares [list [list $core_inset $core_inset $logic_east [expr {$die_height - $core_inset}]]] $spare_pitch clk
global_connect

# The scan controls are freed while the design is repaired, so that scan_en
# gets a buffer tree; functional timing is judged with them held again.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# legalize, then setup repair on placement parasitics
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/common/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
