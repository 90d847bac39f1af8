# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Run in openroad with PLACED_DEF and SETTINGS set; exits 1 on any miss.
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
  read_def $::env(PLACED_DEF)
} message]} {
  puts "check_floorplan: cannot run: $message"
  exit 1
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers of the flow and the spec
if {$max_routing_layer ne "M6" || $supply_pin_layer ne "M6"} {
  miss "routing: signals to $max_routing_layer and supply pins on $supply_pin_layer, the spec gives M6 for both"
}
set allowed_layers {M1 M2 M3 M4 M5 M6}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[string match M* $layer] && $layer ni $allowed_layers} {
        miss "routing: supply wire of [$net getName] on $layer"
        break
      }
    }
  }
}

# macros: legal orientation, fixed, SRAMs on the outer edge with pins toward the spine
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { miss "macro [$inst getName] is turned to $orient" }
  if {![$inst isFixed]} { miss "macro [$inst getName] is not fixed" }
  if {[$master getName] eq $sram_master} {
    if {$orient ni {R0 MX}} { miss "macro [$inst getName]: pins face away from the spine ($orient)" }
    set gap [expr {([$core xMax] - [[$inst getBBox] xMax]) / $units}]
    if {$gap > 1.0} { miss "macro [$inst getName] is [format %.2f $gap] um from the outer edge" }
  }
}

# utilization of the core, cells and macros
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $flavour
  }
}
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% of %.0f um2 (target %s%% routed)" $utilization $core_area $target_utilization]
if {$utilization > $target_utilization} {
  miss [format "utilization %.1f%% is over the %s%% target before the tree and repair" $utilization $target_utilization]
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / [tcl::mathop::+ {*}[dict values $counts]]}]
puts [format "slvt: %.1f%% of cells" $share]
if {$share > 32.0} { miss [format "SLVT share %.1f%% is over 32%%" $share] }

# keep-out: the pin-access channel beside the SRAMs holds only buffers and taps
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|TAPCELL|TIE)} $name]} continue
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      miss "keep-out: [$inst getName] ($name) in the SRAM pin channel"
    }
  }
}

# pins: signals on the spine-facing (west) edge, in the station's group order
set previous_top -1
foreach patterns $pin_groups {
  set low 1e30
  set high -1
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  if {$high < 0} continue
  if {$low < $previous_top} { miss "pins: group {$patterns} overlaps the group below it" }
  set previous_top $high
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach name $middle_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { miss "pins: no port $name"; continue }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($centre - $middle) > $middle_width * $units / 2.0} {
      miss "pins: $name at [format %.2f [expr {$centre / $units}]] um, off the middle of the edge ([format %.2f [expr {$middle / $units}]] um)"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} { miss "pins: supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] != [$die xMin]} { miss "pins: [$bterm getName] is off the west edge"; break }
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $pin_layers_horizontal} { miss "pins: [$bterm getName] on [[$shape getTechLayer] getName]" }
    }
  }
}

# scan chains traced from each scan input through buffers
proc sinks {net} {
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
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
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
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr chains
  set start [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    if {$net eq "NULL"} { miss "chain $start: open after $length flops"; break }
    set next [sinks $net]
    if {[llength $next] != 1} { miss "chain $start: [llength $next] successors after $length flops"; break }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} { break }
    if {[dict exists $on_chain [$item getName]]} { miss "chain $start: loops at [$item getName]"; break }
    dict set on_chain [$item getName] $start
    incr length
    dict set domains [clock_port $item] 1
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  puts "chain $start: $length flops, clock [dict keys $domains]"
  if {$length > $scan_chain_limit} { miss "chain $start: $length flops, over $scan_chain_limit" }
  if {[dict size $domains] != 1} { miss "chain $start: clocks [dict keys $domains]" }
  if {$last ne "" && [string match *stage1* [$last getName]]} { miss "chain $start ends on a synchronizer's first stage" }
}
if {$chains != $scan_chains} { miss "chains: $chains scan inputs, the settings give $scan_chains" }
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { miss "chains: [$inst getName] is on no chain" }
  } elseif {[regexp {^DFF} $master]} {
    set skipped [string match spare_* [$inst getName]]
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$inst getName]]} { set skipped 1 }
    }
    if {!$skipped} { lappend plain [$inst getName] }
  }
}
if {[llength $plain]} { miss "chains: [llength $plain] plain flops, first [lindex $plain 0]" }
puts "scan: $scan_flops scan flops on $chains chains"

# clock gates open in test mode
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set source ""
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source ne ""} break
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$source ne "test_mode"} { miss "clock gate [$inst getName]: test enable from '$source', not test_mode" }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
