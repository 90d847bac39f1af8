# decoupling capacitors in the free sites, nearest the anchors first
# Gate capacitance from the kit's netlists: 60 fins in DECAPx10, and 0.62 fF
# at the input of INVx1 (6 fins), about 0.103 fF a fin.
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.20
  DECAPx6_ASAP7_75t_R 3.72
  DECAPx4_ASAP7_75t_R 2.48
  DECAPx2_ASAP7_75t_R 1.24
  DECAPx1_ASAP7_75t_R 0.62
}
set decap_prefix decap_
set decap_least 10

# capacitance in fF of every net that carries the clock, wire and pins
proc clock_network_cap {} {
  set total 0.0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    with_output_to_variable text { report_net -digits 4 [$net getName] }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "decaps: no capacitance for clock net [$net getName]"
    }
    set total [expr {$total + ($high eq "" ? $low : $high)}]
    incr nets
  }
  if {$nets == 0} { error "decaps: no clock nets" }
  puts "decaps: clock network [format %.1f $total] fF over $nets nets"
  return $total
}

# leaf buffers of the clock tree: clock cells whose output reaches a register
proc clock_leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# combinational cells in the input cones of the named registers
proc register_cone {pattern} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend queue $inst }
  }
  set seen [dict create]
  set cone {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach term [[lindex $queue $index] getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} continue
        set driver [$driver_term getInst]
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        lappend cone $driver
        lappend queue $driver
      }
    }
  }
  return $cone
}

# budget in fF; anchors are instances; reach in um, beyond which a free site
# counts as far from every anchor; keep_out boxes in um get none
# Each free span is cut into pieces of about 2 um, and decaps take at most
# the first half of a piece, so that hold buffers and ECO cells still find
# room everywhere. A half narrower than a DECAPx4 is left to the fillers.
proc insert_decaps {budget anchors reach keep_out} {
  global decap_cells decap_prefix decap_least
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bucket [expr {round(5.0 * $units)}]
  set reach_dbu [expr {round($reach * $units)}]

  # anchor centres in 5 um buckets
  array set anchor_at {}
  foreach inst $anchors {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend anchor_at([expr {$x / $bucket}],[expr {$y / $bucket}]) [list $x $y]
  }

  # occupied spans on each row, cells and placement blockages
  set rows {}
  set row_height 0
  set row_base Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
    set row_height [$box dy]
    set row_base [expr {min($row_base, [$box yMin])}]
  }
  array set taken {}
  foreach entry $rows {
    set taken([lindex $entry 0]) {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach area $keep_out {
    lappend boxes [lmap value $area { expr {round($value * $units)} }]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $row_base) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - $row_base) / double($row_height))) - 1}]
    for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
      set y [expr {$row_base + $index * $row_height}]
      if {[info exists taken($y)]} { lappend taken($y) [list $x0 $x1] }
    }
  }

  # free spans on the site grid, each with its distance to the nearest anchor
  set gaps {}
  set reach_buckets [expr {$reach_dbu / $bucket + 1}]
  foreach entry $rows {
    lassign $entry row_y0 row_y1 row_x0 row_x1 row
    set site [[$row getSite] getWidth]
    set spans {}
    foreach span $taken($row_y0) {
      lassign $span x0 x1
      if {$x1 > $row_x0 && $x0 < $row_x1} { lappend spans $span }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list $row_x1 $row_x1]
    set cursor $row_x0
    foreach span $spans {
      lassign $span x0 x1
      set x0 [expr {max($x0, $row_x0)}]
      set low [expr {$row_x0 + (($cursor - $row_x0 + $site - 1) / $site) * $site}]
      set piece [expr {40 * $site}]
      for {set start $low} {$x0 - $start >= $site} {incr start $piece} {
        set end [expr {min($x0, $start + $piece)}]
        set centre_x [expr {($start + $end) / 2}]
        set centre_y [expr {($row_y0 + $row_y1) / 2}]
        set best Inf
        for {set bx [expr {$centre_x / $bucket - $reach_buckets}]} {$bx <= $centre_x / $bucket + $reach_buckets} {incr bx} {
          for {set by [expr {$centre_y / $bucket - $reach_buckets}]} {$by <= $centre_y / $bucket + $reach_buckets} {incr by} {
            if {![info exists anchor_at($bx,$by)]} continue
            foreach point $anchor_at($bx,$by) {
              lassign $point ax ay
              set best [expr {min($best, abs($ax - $centre_x) + abs($ay - $centre_y))}]
            }
          }
        }
        if {$best > $reach_dbu} { set best [expr {$reach_dbu + 1}] }
        set usable [expr {$start + (($end - $start) / $site / 2) * $site}]
        if {$usable - $start >= $decap_least * $site} { lappend gaps [list $best $start $usable $row] }
      }
      set cursor [expr {max($cursor, min($x1, $row_x1))}]
    }
  }

  # fill the nearest spans first, largest cells first
  set placed 0.0
  set count 0
  set near 0
  set index 0
  foreach gap [lsort -integer -index 0 $gaps] {
    if {$placed >= $budget} break
    lassign $gap distance x end row
    set y [[$row getBBox] yMin]
    foreach {name cap} $decap_cells {
      set master [$db findMaster $name]
      set width [$master getWidth]
      while {$x + $width <= $end && $placed < $budget} {
        while {[$block findInst $decap_prefix$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master $decap_prefix$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        set placed [expr {$placed + $cap}]
        incr count
        if {$distance <= $reach_dbu} { incr near }
      }
    }
  }
  puts "decaps: $count cells, [format %.1f $placed] fF of [format %.1f $budget] fF, $near within $reach um of [llength $anchors] anchors"
  return $placed
}
