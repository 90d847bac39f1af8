# Holds the placed top and its settings to the floorplan and scan targets.
# Run in openroad with PLACED_DEF, SETTINGS and SLICE_LEF set; exits 1 on any miss.
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}
proc miss {text} {
  global failures
  lappend failures $text
  puts "miss: $text"
}

if {[catch {
  source $::env(SETTINGS)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(SLICE_LEF)
  read_def $::env(PLACED_DEF)
} message]} {
  puts "check_floorplan_top: cannot run: $message"
  exit 1
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} {
  global units
  return [expr {$value / $units}]
}
proc overlaps {a x0 y0 x1 y1} {
  expr {[$a xMin] < $x1 && [$a xMax] > $x0 && [$a yMin] < $y1 && [$a yMax] > $y0}
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$height / $width}]
puts [format "die: %.2f x %.2f um, ratio %.3f" $width $height $ratio]
if {abs($ratio - $die_ratio) > 0.05 * $die_ratio} {
  miss [format "die ratio %.3f is more than 5%% off %.2f" $ratio $die_ratio]
}

# slice sites: mirrored pairs on the planned rows, west MY and east R0
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set columns {west {} east {}}
foreach {name row column orient} $slice_sites {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "slice $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $slice_master} { miss "slice $name is a [[$inst getMaster] getName]" }
  if {[$inst getOrient] ne $orient} { miss "slice $name is [$inst getOrient], the site wants $orient" }
  if {![$inst isFixed]} { miss "slice $name is not fixed" }
  set box [$inst getBBox]
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  if {abs([um [$box xMin]] - $x) > 0.5 || abs([um [$box yMin]] - [slice_y $row]) > 0.5} {
    miss [format "slice %s at %.3f %.3f, the site is %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]] $x [slice_y $row]]
  }
  dict lappend columns $column [list $row $box $name]
}
foreach row {0 1 2 3} {
  set west [lsearch -inline -index 0 [dict get $columns west] $row]
  set east [lsearch -inline -index 0 [dict get $columns east] $row]
  if {$west eq "" || $east eq ""} continue
  set west_box [lindex $west 1]
  set east_box [lindex $east 1]
  if {[$west_box yMin] != [$east_box yMin]} { miss "row $row: west and east slices stand at different heights" }
  if {abs(($middle - [$west_box xMax]) - ([$east_box xMin] - $middle)) > 1} { miss "row $row: slices are not mirrored about the spine" }
}

# slice pins on the top's routing tracks, mirrored copies included
set off_track {}
foreach {name row column orient} $slice_sites {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set outline [$inst getBBox]
        set orient [$inst getOrient]
        set x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
        set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        set x [expr {$orient in {MY R180} ? [$outline xMax] - $x : [$outline xMin] + $x}]
        set y [expr {$orient in {MX R180} ? [$outline yMax] - $y : [$outline yMin] + $y}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center $y
          lassign [$grid getGridPatternY 0] origin count step
        } else {
          set center $x
          lassign [$grid getGridPatternX 0] origin count step
        }
        if {($center - $origin) % $step != 0} { lappend off_track "$name/[[$iterm getMTerm] getName]" }
      }
    }
  }
}
if {[llength $off_track]} { miss "[llength $off_track] slice pins off track, first [lindex $off_track 0]" }

# channels between the rows of each column: narrow, and free of logic
dict for {column sites} $columns {
  set sites [lsort -integer -index 0 $sites]
  for {set index 1} {$index < [llength $sites]} {incr index} {
    set below [lindex $sites [expr {$index - 1}] 1]
    set above [lindex $sites $index 1]
    set gap [um [expr {[$above yMin] - [$below yMax]}]]
    puts [format "channel: %s rows %d-%d, %.3f um" $column [expr {$index - 1}] $index $gap]
    if {$gap > $channel_limit || $gap < 2.0} { miss [format "channel %s %d: %.3f um, outside 2 to %.1f" $column $index $gap $channel_limit] }
    set x0 [$below xMin]
    set x1 [$below xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[overlaps [$inst getBBox] $x0 [$below yMax] $x1 [$above yMin]]} {
        miss "channel $column $index holds [$inst getName]"
        break
      }
    }
  }
}

# macros: legal orientation, fixed; the SRAM found by master
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} { miss "macro [$inst getName] is turned to [$inst getOrient]" }
  if {[$master getName] eq $sram_master} {
    incr srams
    if {![$inst isFixed]} { miss "SRAM [$inst getName] is not fixed" }
    puts "sram: [$inst getName] [$inst getOrient] at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]"
  }
}
if {$srams == 0} { miss "no $sram_master in the top" }

# keep-out: nothing of the block on any layer, and blockages on every layer
lassign [lmap value $keepout { expr {round($value * $units)} }] keep_x0 keep_y0 keep_x1 keep_y1
set unplaced {}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  } elseif {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend inside [$inst getName]
  }
}
if {[llength $unplaced]} { miss "[llength $unplaced] cells unplaced, first [lindex $unplaced 0]" }
if {[llength $inside]} { miss "keep-out holds [llength $inside] cells, first [lindex $inside 0]" }
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { miss "keep-out holds row [$row getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        miss "keep-out holds a supply shape of [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    foreach shape [$wire getShapes] {
      if {[overlaps [$shape getBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        miss "keep-out holds a wire of [$net getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[overlaps [$pin getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { miss "keep-out holds pin [$bterm getName]" }
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1 && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} { miss "keep-out has no placement blockage" }
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} { miss "keep-out has no routing blockage on [$layer getName]" }
}

# pins: the ADC bus and its clock south, all others north
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side north
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set side south }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { miss "pin $name is not placed" }
  foreach pin $pins {
    set box [$pin getBBox]
    if {$side eq "south" && [$box yMin] != [$die yMin]} { miss "pin $name is off the south edge"; break }
    if {$side eq "north" && [$box yMax] != [$die yMax]} { miss "pin $name is off the north edge"; break }
  }
}

# routing layers: signals up to the flow's top layer, the mesh on M8 and M9
if {$max_routing_layer ne "M7"} { miss "routing: signals to $max_routing_layer, the plan gives M7" }
set signal_order {M1 M2 M3 M4 M5 M6 M7}
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $mesh_layers} { dict set mesh [$net getName] $layer 1 }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $signal_order} {
      miss "routing: signal [$net getName] on $layer"
      break
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $mesh_layers {
    if {![dict exists $mesh $net $layer]} { miss "supply: no $layer mesh on $net" }
  }
}

# scan chains traced from each top scan input through buffers
proc next_flops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

set on_chain {}
dict for {clock ports} $scan_domains {
  foreach index $ports {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "chain $index: no scan_in\[$index\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {1} {
      set found [next_flops $net]
      if {[llength $found] != 1} {
        miss "chain $index: [llength $found] successors after $length flops"
        break
      }
      lassign [lindex $found 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {[dict exists $on_chain [$item getName]]} {
        miss "chain $index: [$item getName] is on two chains"
        break
      }
      dict set on_chain [$item getName] $index
      incr length
      dict set domains [clock_port $item] 1
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        miss "chain $index: [$item getName] drives nothing"
        break
      }
    }
    puts "chain $index: $length flops, clock [dict keys $domains], ends at $end"
    if {$end ne "" && $end ne "scan_out\[$index\]"} { miss "chain $index ends at $end" }
    if {$length > $scan_chain_limit} { miss "chain $index: $length flops, over $scan_chain_limit" }
    if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ne $clock} { miss "chain $index: clocks [dict keys $domains], planned $clock" }
  }
}
set scan_flops 0
set off_chain {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $on_chain $name]} { lappend off_chain $name }
  } elseif {[regexp {^DFF} $master]} {
    set kept [string match spare_* $name]
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern $name]} { set kept 1 }
    }
    if {!$kept} { lappend plain $name }
  }
}
if {[llength $off_chain]} { miss "chains: [llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]" }
if {[llength $plain]} { miss "chains: [llength $plain] plain flops, first [lindex $plain 0]" }
puts "scan: $scan_flops scan flops on [dict size [dict create {*}[concat {*}[lmap {key value} $on_chain { list $value 1 }]]]] chains"

if {[llength $failures]} {
  puts "check_floorplan_top: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_floorplan_top: PASS"
exit 0
