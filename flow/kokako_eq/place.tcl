source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/kokako_eq/settings.tcl

read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

read_db $::env(IN).odb
read_sdc constraints/kokako_eq/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# module guidance: the registers of each module keep to their boxes, and in
# the bands the logic of their input cones too
proc input_cone {seeds} {
  global cone_owner
  set queue $seeds
  set cone {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} continue
        set driver [$driver_term getInst]
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [info exists cone_owner([$driver getName])]} continue
        set cone_owner([$driver getName]) 1
        lappend cone $driver
        lappend queue $driver
      }
    }
  }
  return $cone
}

foreach {name modules cones boxes} [module_regions] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    foreach module $modules {
      if {[string match $module.* [$inst getName]]} {
        lappend members $inst
        set ::cone_owner([$inst getName]) 1
        break
      }
    }
  }
  set registers [llength $members]
  if {$cones} {
    lappend members {*}[input_cone $members]
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: $name, $registers named cells and [expr {[llength $members] - $registers}] in their cones, in $boxes"
}

# first placement
global_placement -timing_driven -density $place_density

# The boxes guide the first placement only. Repair and clock buffers join
# no group, and legalizing them out of a box would move them far.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# chains by location in each clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr flops [clock_root [$inst findITerm CLK]]
  }
}
set stitch_limit $scan_chain_limit
dict for {clock ports} $scan_domains {
  set count [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : 0}]
  set length [expr {($count + [llength $ports] - 1) / [llength $ports]}]
  if {$length > $scan_chain_limit} {
    puts "scan: $count flops on $clock make chains of $length, over the limit of $scan_chain_limit"
    set stitch_limit [expr {max($stitch_limit, $length)}]
  }
}
scan_stitch $scan_domains $stitch_limit [expr {round($scan_strip * $units)}] BUFx2_ASAP7_75t_R

# spares in the spine and both bands, on the clk tree
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set right [expr {$die_width - $core_inset}]
set band_top [expr {[slice_y 0] - $macro_halo_y}]
set band_low [expr {[slice_y 3] + $slice_height + $macro_halo_y}]
place_spares [list \
  [list [expr {$spine_left + $macro_halo_x}] $band_top [expr {$spine_right - $macro_halo_x}] $band_low] \
  [list $keep_x1 $core_inset $right $band_top] \
  [list $core_inset $keep_y1 $keep_x1 $band_top] \
  [list $core_inset $band_low $right [expr {$die_height - $core_inset}]]] $spare_pitch clk
global_connect

# The scan controls are freed while the design is repaired, so that scan_en
# gets a buffer tree; functional timing is judged with them held again.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports

# Timing-driven placement already buffers some ports, and buffer_ports then
# leaves them alone, but repair can later remove such a buffer as redundant
# (one ADC input lost its own). The nets between ports and their buffers are
# therefore left alone from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1} continue
  set buffer [[lindex $terms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $net setDoNotTouch 1
}
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# legalize, then setup repair on placement parasitics
detailed_placement
estimate_parasitics -placement
source $::env(PLACE_HOOK)
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/common/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
