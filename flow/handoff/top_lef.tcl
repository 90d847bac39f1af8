set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
read_db $::env(IN).odb

# The monitor's keep-out holds nothing of the top on any layer, so it stays
# open in the abstract. Its blockages are the only shapes on the bump layer,
# which must stay free for the chip's bumps, so they are taken out first.
set block [ord::get_db_block]
set units [$block getDefUnits]
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
  if {$corners ni $keepouts} { lappend keepouts $corners }
  odb::dbObstruction_destroy $obstruction
}

# Every routed layer is closed over the outline except at the pins. The
# supply pins are the M9 strap pieces under each bump pad, one port a bump.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# keep-out cut from each obstruction
proc cut {rectangle hole} {
  lassign $rectangle x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $rectangle] }
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  return $pieces
}
set source [open $::env(VIEW_LEF)]
set lines [split [read $source] \n]
close $source
set text {}
set inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach hole $keepouts {
      set pieces [concat {*}[lmap piece $pieces {cut $piece $hole}]]
    }
    foreach piece $pieces {
      lappend text "${indent}RECT  [join [lmap value $piece {format %g $value}] { }] ;"
    }
    continue
  }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
  lappend text $line
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $text \n]
close $file
puts "handoff: kokako_eq layout view written, keep-out [join $keepouts {, }] open on every layer"
