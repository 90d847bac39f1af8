add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 in the spine and bands, M7 across
# the whole die, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each rail reaches M5 through single V2 to V4 cuts, and M5 reaches M6
# through two V5 bars, so the spine's straps stand 5.4 um apart. At 10.8 um
# the rows on the spine's west edge ran 7 um of M2 to the first stack, and a
# strap carried 0.5 mA through one crossing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
# The drop analysis hangs a slice's whole current on its M6 pins at the
# slice's centre line. The regular M7 straps pass 0.3 um from the west
# column's line but 7.4 um from the east column's, so one extra pair
# straddles the east line. Shifting the regular straps instead put one on
# the spine's east edge, where the router shorted M6 to the slice pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
set east_line [expr {$east_x + $slice_width / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -number_of_straps 1 \
  -offset [format %.3f [expr {$east_line - 0.544 - $core_inset}]]
# The mesh carries the whole die's current from the bumps at 0.4 ohm a
# square, and the deck allows no strap over 2 um wide, so both layers hold a
# pair of straps every 7.2 um. At 1.6 um every 25 um the top dropped 6.35%.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.8
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts stand closer than the deck's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# a sparser V8 array than the default keeps the cut count near the old
# mesh's at four times the crossings
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# slices: their M6 supply pins join the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slice -layers [list $slice_supply_layer M7] -cut_pitch 0.078

# estimator SRAM: supply pins on M4 join the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# bumps every 50 um for each rail in an array centred on the die, the two
# rails offset by half a pitch, none over the keep-out. A bump's pad joins
# every strap of its net that runs under it, so each such strap segment
# becomes a supply pin of the top, and sign-off gets source points along them
# one strap width apart.
set bumps {}
set m9 [$tech findLayer M9]
lassign $keepout - - keep_right keep_top
proc bump_centres {length phase} {
  global bump_pitch bump_pad
  set centres {}
  for {set step -20} {$step <= 20} {incr step} {
    set centre [expr {$length / 2 + ($step + $phase) * $bump_pitch}]
    if {$centre - $bump_pad / 2 >= 0 && $centre + $bump_pad / 2 <= $length} {
      lappend centres $centre
    }
  }
  return $centres
}
foreach {net phase} {VDD 0.5 VSS 0.0} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set points {}
  set pads 0
  foreach x [bump_centres $die_width $phase] {
    foreach y [bump_centres $die_height $phase] {
      set pad_x0 [expr {$x - $bump_pad / 2}]
      set pad_x1 [expr {$x + $bump_pad / 2}]
      set pad_y0 [expr {$y - $bump_pad / 2}]
      set pad_y1 [expr {$y + $bump_pad / 2}]
      if {$pad_x0 < $keep_right + 5 && $pad_y0 < $keep_top + 5} continue
      set pin ""
      foreach box $straps {
        set x0 [expr {[$box xMin] / double($units)}]
        set x1 [expr {[$box xMax] / double($units)}]
        if {$x0 < $pad_x0 || $x1 > $pad_x1} continue
        if {[$box yMin] > [dbu $pad_y0] || [$box yMax] < [dbu $pad_y1]} continue
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $bterm]
          incr pads
        }
        odb::dbBox_create $pin $m9 [$box xMin] [dbu $pad_y0] [$box xMax] [dbu $pad_y1]
        set width [expr {$x1 - $x0}]
        for {set point [expr {$pad_y0 + $width / 2}]} {$point <= $pad_y1 - $width / 2 + 1e-6} {set point [expr {$point + $width}]} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point]
        }
      }
      if {$pin ne ""} {
        $pin setPlacementStatus FIRM
      }
    }
  }
  dict set bumps $net $points
  puts "pdn: $pads $net bumps, [llength $points] source points"
}
set file [open $::env(OUT).bumps.toml w]
puts $file "# generated by flow/kokako_eq/pdn.tcl at the top floorplan: bump pads as supply sources"
puts $file "\[power\]"
dict for {net points} $bumps {
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
