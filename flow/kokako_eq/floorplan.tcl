source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/kokako_eq/settings.tcl

# slice views, slow corner
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

read_verilog $::env(NETLIST)
link_design kokako_eq
read_sdc constraints/kokako_eq/func.sdc

# outline
set core_right [expr {$die_width - $core_inset}]
set core_top [expr {$die_height - $core_inset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_height / $die_width}]]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

# the abstract must match the outline that the die was sized for
set master [[ord::get_db] findMaster $slice_master]
set abstract_width [expr {[$master getWidth] / double($units)}]
set abstract_height [expr {[$master getHeight] / double($units)}]
if {abs($abstract_width - $slice_width) > 0.001 || abs($abstract_height - $slice_height) > 0.001} {
  error "floorplan: slice abstract is $abstract_width x $abstract_height, the settings give $slice_width x $slice_height"
}

# slices on track; place_macro moves each onto the routing grid
foreach {name row column orient} $slice_sites {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  place_macro -macro_name $name -location [list $x [slice_y $row]] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f %s" $name [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] $orient]
}

# estimator SRAM flush with the east edge of the south band
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
foreach sram $srams {
  set width [expr {[[$sram getMaster] getWidth] / double($units)}]
  set sram_x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
  place_macro -macro_name [$sram getName] -location [list $sram_x $core_inset] -orientation $sram_orient
  $sram setPlacementStatus FIRM
  puts "floorplan: [$sram getName] at $sram_x $core_inset $sram_orient"
}

# rows, cut around the macros; the channels between slices lose theirs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# keep-out: no rows, no cells, no wires on any layer
lassign [lmap value $keepout { dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y1 || [$box xMin] >= $keep_x1} continue
  set site [$row getSite]
  set step [$site getWidth]
  set x [expr {(($keep_x1 - [$box xMin] + $step - 1) / $step) * $step + [$box xMin]}]
  set count [expr {([$box xMax] - $x) / $step}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $step
  }
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# channels between slices hold no logic
foreach column [list $west_x $east_x] {
  for {set row 0} {$row < 3} {incr row} {
    set low [expr {[slice_y $row] + $slice_height}]
    odb::dbBlockage_create $block [dbu $column] [dbu $low] [dbu [expr {$column + $slice_width}]] [dbu [slice_y [expr {$row + 1}]]]
  }
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supply grid
source flow/kokako_eq/pdn.tcl

# pins: south edge for the ADC bus and its clock, north edge for the rest
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set hit 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set hit 1 }
  }
  if {$hit} { lappend south $name } else { lappend north $name }
}
set south_low [expr {[lindex $keepout 2] + 2.0}]
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f $south_low]-[format %.3f [expr {$die_width - 2.0}]]
set_io_pin_constraint -pin_names $north -region top:2.000-[format %.3f [expr {$die_width - 2.0}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude left:* -exclude right:*

# scan flops, synchronizer stages kept plain
scan_swap $scan_skip_patterns
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
