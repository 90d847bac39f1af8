proc fail {message} {
  puts "layout_figures: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# the first of the candidates that exists
proc first_file {what candidates} {
  foreach path $candidates {
    if {[file isfile $path]} { return $path }
  }
  fail "no $what: none of $candidates exists"
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set level [setting LEVEL]
set platform $::env(FLOW_HOME)/platforms/asap7
set slvt_limit 32.0
set utilization_target 53.0
set utilization_tolerance 0.5
set channel_limit 12.0
set keepout_size 20.0

# layout
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x256.lef
if {$level eq "top"} {
  lappend lefs [first_file "slice abstract" [setting SLICE_LEFS]]
}
set def [first_file "$level DEF" [setting DEFS]]
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} message]} {
  fail "reading $def: $message"
}
set block [ord::get_db_block]
puts "layout_figures: $level from $def"

# cell counts
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[physical_only $master]} {
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $def"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "layout_figures: %s SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $level $slvt $cells $share $slvt_limit]
set failures {}

# slice utilization: cells with buffers, tree and taps, plus the SRAMs, over the core
if {$level eq "slice"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "layout_figures: slice utilization %.2f%% (target %.0f%%, %+.2f points), cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $utilization $utilization_target [expr {$utilization - $utilization_target}] $cell_area $tap_area $macro_area $core_area]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "slice utilization %.2f%% is more than %.1f points from the target" $utilization $utilization_tolerance]
  }
  if {$share > $slvt_limit} {
    lappend failures "slice SLVT share over the limit"
  }
  set summary [open [setting SUMMARY] w]
  puts $summary "$slvt $cells"
  close $summary
}

if {$level eq "top"} {
  # whole design: the top's own cells and every slice instance's
  set slice_counts [first_file "slice cell counts" [setting SLICE_SUMMARY]]
  set handle [open $slice_counts]
  lassign [read $handle] slice_slvt slice_cells
  close $handle
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting SLICE_MASTER]} {
      lappend slices $inst
    }
  }
  if {[llength $slices] == 0} {
    fail "no [setting SLICE_MASTER] in $def"
  }
  set all_slvt [expr {$slvt + [llength $slices] * $slice_slvt}]
  set all_cells [expr {$cells + [llength $slices] * $slice_cells}]
  set all_share [expr {100.0 * $all_slvt / $all_cells}]
  puts [format "layout_figures: design SLVT %d of %d cells, %.1f%% (limit %.0f%%), %d slices" \
    $all_slvt $all_cells $all_share $slvt_limit [llength $slices]]
  if {$all_share > $slvt_limit} {
    lappend failures "design SLVT share over the limit"
  }

  # channels: the gap from each slice to the next one above it in its column
  foreach inst $slices {
    set box [$inst getBBox]
    set above ""
    set gap ""
    foreach other $slices {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] < [$box yMax]} continue
      if {min([$box xMax], [$other_box xMax]) <= max([$box xMin], [$other_box xMin])} continue
      set distance [um [expr {[$other_box yMin] - [$box yMax]}]]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set above [$other getName]
      }
    }
    if {$above eq ""} continue
    puts [format "layout_figures: channel %s to %s %.2f um (limit %.0f um)" [$inst getName] $above $gap $channel_limit]
    if {$gap > $channel_limit} {
      lappend failures "channel [$inst getName] to $above is $gap um"
    }
  }

  # keep-out at the die's south-west corner: no cell, pin, wire or via of the block
  set die [$block getDieArea]
  set size [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [expr {$x0 + $size}]
  set y1 [expr {$y0 + $size}]
  proc inside {box} {
    upvar x0 x0 y0 y0 x1 x1 y1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
  }
  # each routed segment with half its layer's width around it
  proc wire_inside {decoder wire} {
    upvar x0 x0 y0 y0 x1 x1 y1 y1
    $decoder begin $wire
    set last ""
    set half 0
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set last ""
        set layer [$decoder getLayer]
        set half [expr {$layer eq "NULL" ? 0 : [$layer getWidth] / 2}]
        continue
      }
      if {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        set half [expr {max($half, 100)}]
        continue
      }
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {$last eq ""} {
        set last [list $x $y]
      }
      lassign $last lx ly
      if {min($x, $lx) - $half < $x1 && max($x, $lx) + $half > $x0 && min($y, $ly) - $half < $y1 && max($y, $ly) + $half > $y0} {
        return 1
      }
      set last [list $x $y]
    }
    return 0
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[inside $box]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[inside $box]} {
          lappend intruders "supply [$net getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_inside $decoder $wire]} {
      lappend intruders "net [$net getName]"
    }
  }
  puts [format "layout_figures: keep-out %.0f x %.0f um at the south-west corner, %d objects inside" \
    $keepout_size $keepout_size [llength $intruders]]
  foreach kind {cell pin supply net} {
    set found [lsearch -all -inline $intruders "$kind *"]
    if {[llength $found] > 0} {
      puts "  [llength $found] ${kind}s, first [lrange $found 0 2]"
    }
  }
  if {[llength $intruders] > 0} {
    lappend failures "keep-out is not empty"
  }
}

# clock trees: the serial chain from each clock port to the first branch, and
# the sinks that the tree reaches on this level
set design [expr {$level eq "top" ? "kokako_eq" : "eq_slice"}]
foreach clock {clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend failures "clock port $clock has no net"
    continue
  }
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set port [format "(%.1f, %.1f)" [um $x] [um $y]]
  set chain {}
  set length 0.0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} break
    lassign [$inst getLocation] next_x next_y
    set length [expr {$length + [um [expr {abs($next_x - $x) + abs($next_y - $y)}]]}]
    set x $next_x
    set y $next_y
    lappend chain [$inst getName]
    set net [$output getNet]
  }
  set branch [format "(%.1f, %.1f)" [um $x] [um $y]]
  puts [format "clock_tree: %s %s chain of %d buffers from the port at %s to the first branch at %s, %.1f um (%s), fanout %d" \
    $design $clock [llength $chain] $port $branch $length [join $chain " "] [llength $loads]]

  # sinks below the branch, through buffers and clock gates
  set front [list $net]
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  set slice_pins 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
          continue
        }
        if {$level eq "top" && [$master getName] eq [setting SLICE_MASTER]} {
          incr slice_pins
          continue
        }
        set outline [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$outline xMin] + [$outline xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$outline yMin] + [$outline yMax]) / 2}]]}]
        incr sinks
      }
    }
    set front $next
  }
  if {$sinks == 0} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  puts [format "clock_tree: %s %s %d register and SRAM clock pins centred at (%.1f, %.1f), %d slice clock pins" \
    $design $clock $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $slice_pins]
}

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "layout_figures: $level PASS"
