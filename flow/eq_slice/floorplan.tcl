source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/eq_slice/settings.tcl

read_verilog $::env(NETLIST)
link_design eq_slice
source flow/common/constraints.tcl
read_constraints constraints/eq_slice/func.sdc

# outline
set core_right [expr {$die_width - $core_inset}]
set core_top [expr {$die_height - $core_inset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SRAMs stacked on the east edge, R0 so that their pins face the spine
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($units)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($units)}]
set sram_x [expr {floor(($core_right - $sram_width) / 0.054) * 0.054}]
set sram_y $core_inset
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  $sram setOrient R0
  # the pins stand at the 48 nm pitch of the M4 tracks, so the origin must too
  set sram_y [expr {ceil(round($sram_y * $units) / 48.0) * 0.048}]
  $sram setLocation [expr {round($sram_x * $units)}] [expr {round($sram_y * $units)}]
  $sram setPlacementStatus FIRM
  puts "floorplan: [$sram getName] at $sram_x $sram_y R0"
  set sram_y [expr {$core_inset + ceil(($sram_y + $sram_height + $sram_gap_y - $core_inset) / 0.27) * 0.27}]
}

# ASAP7 fins run one way, so a macro is never turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] is turned to [$inst getOrient]"
  }
}

# rows, taps
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pin-access channel beside the SRAM pins, kept for hold buffers
# The blockage stops at the row-end caps, is hard through placement, and is
# opened to the hold buffers when hold is repaired after the clock tree.
set cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set row_end [expr {round($sram_x * $units)}]
foreach row [$block getRows] {
  set right [[$row getBBox] xMax]
  if {$right < round($sram_x * $units)} { set row_end [expr {min($row_end, $right)}] }
}
odb::dbBlockage_create $block \
  [expr {round(($sram_x - $sram_halo - $sram_channel) * $units)}] [expr {round($core_inset * $units)}] \
  [expr {$row_end - $cap_width}] [expr {round($core_top * $units)}]

# supply grid
source flow/eq_slice/pdn.tcl

# pins on the spine-facing edge, grouped by interface, south to north
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set groups {}
set total 0
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port $ports {
      if {[string match $pattern $port] && [lsearch -exact $names $port] < 0} { lappend names $port }
    }
  }
  lappend groups $names
  incr total [llength $names]
}
set span [expr {$core_top - $core_inset - $middle_width}]
set middle [expr {($core_inset + $core_top) / 2.0}]
set middle_low [expr {$middle - $middle_width / 2.0}]
set middle_high [expr {$middle + $middle_width / 2.0}]
set low $core_inset
foreach names $groups {
  if {![llength $names]} continue
  set high [expr {$low + $span * [llength $names] / double($total)}]
  if {$high <= $middle_low} {
    set_io_pin_constraint -pin_names $names -region left:[format %.3f $low]-[format %.3f $high]
  } elseif {$low >= $middle_low} {
    set_io_pin_constraint -pin_names $names \
      -region left:[format %.3f [expr {$low + $middle_width}]]-[format %.3f [expr {$high + $middle_width}]]
  } else {
    # the group that spans the middle, split in bit order
    set names [lsort -dictionary $names]
    set split [expr {int(round([llength $names] * ($middle_low - $low) / ($high - $low)))}]
    set_io_pin_constraint -pin_names [lrange $names 0 [expr {$split - 1}]] \
      -region left:[format %.3f $low]-[format %.3f $middle_low]
    set_io_pin_constraint -pin_names [lrange $names $split end] \
      -region left:[format %.3f $middle_high]-[format %.3f [expr {$high + $middle_width}]]
  }
  set low $high
}
set_io_pin_constraint -pin_names $middle_pins -region left:[format %.3f $middle_low]-[format %.3f $middle_high]
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 -exclude top:* -exclude right:* -exclude bottom:*

# scan flops
scan_swap $scan_skip_patterns
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
