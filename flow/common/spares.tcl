# spare cells for metal-only changes
# One set stands at the centre of each tile of a grid laid over the boxes
# that hold logic. Gate inputs are tied low and the gates and ties are fixed
# against repair. The flops keep only their data input tied: their clock pin
# joins the clock net, so that the tree builder clocks them with the rest.

set spare_prefix spare_
set spare_set {
  inv INVx2_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8

proc spare_tie_net {block site} {
  global spare_prefix spare_tie spare_tie_fanout spare_ties spare_tie_count
  if {![info exists spare_ties($site)] || [lindex $spare_ties($site) 1] >= $spare_tie_fanout} {
    set count [expr {[info exists spare_ties($site)] ? [lindex $spare_ties($site) 2] + 1 : 0}]
    set name ${spare_prefix}${site}_tie_$count
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] $name]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lassign $spare_ties($site,at) x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr spare_tie_count
    set spare_ties($site) [list $net 0 $count]
  }
  lassign $spare_ties($site) net used count
  set spare_ties($site) [list $net [expr {$used + 1}] $count]
  return $net
}

# boxes in um, {x0 y0 x1 y1} each; pitch in um; clock the net of the flops
proc place_spares {boxes pitch clock} {
  global spare_prefix spare_set spare_ties spare_tie_count
  set spare_tie_count 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} { error "spares: no net $clock" }
  set site 0
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_base [$row_height yMin]
  set row_height [$row_height dy]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x0 + ($column + 0.5) * $step_x) * $units)}]
        set y [expr {round(($y0 + ($row + 0.5) * $step_y) * $units)}]
        set y [expr {$row_base + round(($y - $row_base) / double($row_height)) * $row_height}]

        # a centre on a macro moves 8 um west of it, where its pins are not
        foreach macro $macros {
          if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
            set x [expr {[$macro xMin] - round(8.0 * $units)}]
          }
        }
        set spare_ties($site,at) [list $x $y]
        set index 0
        foreach {kind master_name} $spare_set {
          set master [[ord::get_db] findMaster $master_name]
          set inst [odb::dbInst_create $block $master ${spare_prefix}${site}_${kind}_$index]
          foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
              $term connect $clock_net
            } else {
              $term connect [spare_tie_net $block $site]
            }
          }
          if {$kind ne "dff"} { $inst setDoNotTouch 1 }
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
          incr index
          incr cells
        }
        incr site
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spares: $cells cells in $site sets, grid pitch $pitch um, $spare_tie_count ties"
}
