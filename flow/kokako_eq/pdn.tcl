add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 in the spine and bands, M7 across
# the whole die, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts stand closer than the deck's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins join the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slice -layers [list $slice_supply_layer M7] -cut_pitch 0.078

# estimator SRAM: supply pins on M4 join the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# bump sites on the M9 straps, every 50 um for each rail, the two rails
# offset by half a pitch; none over the keep-out. Each site is a supply pin
# of the top, the width of its strap.
set bump_pitch 50.0
set bumps {}
set m9 [$tech findLayer M9]
foreach {net offset} {VDD 25.0 VSS 50.0} {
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
        set strap_width [expr {[$box dx] / double($units)}]
      }
    }
  }
  set sites {}
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set best ""
      foreach box $straps {
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {$y * $units < [$box yMin] || $y * $units > [$box yMax]} continue
        if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
      }
      if {$best eq "" || abs($best - $x) > $bump_pitch / 4} continue
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {$best < $keep_x1 + 5 && $y < $keep_y1 + 5} continue
      lappend sites [format {["M9", %.3f, %.3f]} $best $y]
      set half [expr {round($strap_width * $units / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [expr {round($best * $units) - $half}] [expr {round($y * $units) - $half}] \
        [expr {round($best * $units) + $half}] [expr {round($y * $units) + $half}]
      $pin setPlacementStatus FIRM
    }
  }
  dict set bumps $net $sites
  puts "pdn: [llength $sites] $net bumps"
}
set file [open $::env(OUT).bumps w]
dict for {net sites} $bumps {
  puts $file "sources.$net = \[[join $sites {, }]\]"
}
close $file
