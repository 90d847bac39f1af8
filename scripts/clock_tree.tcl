proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting CORNER]
set top [setting TOP]
set sdc [setting SDC]
set slice_master ""
if {[info exists ::env(SLICE_MASTER)]} {
  set slice_master [string trim $::env(SLICE_MASTER)]
}
set spefs [setting TOP_SPEF]
if {$slice_master ne ""} {
  lappend spefs [setting SLICE_SPEF]
}
foreach path [concat [setting LIBS] [setting NETLISTS] $spefs $sdc] {
  if {![file isfile $path]} {
    fail "$top $corner: missing $path"
  }
}

# design, with each slice instance read flat at its path
if {[catch {
  foreach lib [setting LIBS] {
    read_liberty $lib
  }
  foreach netlist [setting NETLISTS] {
    read_verilog $netlist
  }
  link_design $top
} message]} {
  fail "$top $corner: reading the design: $message"
}
set slices {}
if {$slice_master ne ""} {
  set slices [get_cells -quiet -filter "ref_name == $slice_master" *]
  if {[llength $slices] == 0} {
    fail "$top $corner: no $slice_master instance"
  }
}
if {[catch {
  read_spef [setting TOP_SPEF]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [setting SLICE_SPEF]
  }
} message]} {
  fail "$top $corner: reading parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "$top $corner: reading $sdc: $message"
}

# every driver with a load must carry parasitics, or the netlist and the
# parasitics are not of the same layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listing partial]} {
  fail "$top $corner: no parasitic annotation summary"
}
set loaded {}
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
    if {[llength $loaded] >= 10} break
  }
}
if {[llength $loaded] > 0 || $partial > 0} {
  fail "$top $corner: parasitics do not match the netlist, $partial drivers partly annotated, loaded drivers without parasitics include [join $loaded {, }]"
}

# the time at a clock pin, midway between the early and the late rising arrival
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# least, mean and most of pin arrivals, with the pins at both ends
proc spread {pins} {
  set least ""
  set most ""
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} continue
    if {$least eq "" || $time < $least} {
      set least $time
      set least_pin [get_full_name $pin]
    }
    if {$most eq "" || $time > $most} {
      set most $time
      set most_pin [get_full_name $pin]
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list $count $least [expr {$sum / $count}] $most $least_pin $most_pin]
}

proc figure {label pins} {
  set result [spread $pins]
  if {$result eq ""} {
    return ""
  }
  lassign $result count least mean most
  puts [format "clock_tree: %s %d least %.1f mean %.1f most %.1f ps" $label $count $least $mean $most]
  return $result
}

proc skew {label result} {
  lassign $result count least mean most least_pin most_pin
  puts [format "clock_tree: %s skew %.1f ps over %d registers, least at %s, most at %s" \
    $label [expr {$most - $least}] $count $least_pin $most_pin]
}

proc tree_cell {cell} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]]
}

set clocks {clk}
if {$top eq "kokako_eq"} {
  lappend clocks hclk
}
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    fail "$top $corner: no clock $name in $sdc"
  }
  set label "$top $name $corner"

  # sinks, split into the level's own flops, its SRAMs and the slices' flops
  set flops {}
  set srams {}
  set slice_flops {}
  set slice_srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inside 0
    foreach slice $slices {
      if {[string first "[get_full_name $slice]/" [get_full_name $cell]] == 0} {
        set inside 1
        break
      }
    }
    set memory [get_property [get_lib_cells -of_objects $cell] is_memory]
    if {$inside && $memory} {
      lappend slice_srams $pin
    } elseif {$inside} {
      lappend slice_flops $pin
    } elseif {$memory} {
      lappend srams $pin
    } elseif {![regexp {^ICG} [get_property $cell ref_name]]} {
      lappend flops $pin
    }
  }
  set registers [figure "$label registers" $flops]
  if {$registers eq ""} {
    fail "$label: no register with a clock arrival"
  }
  figure "$label srams" $srams
  skew "$label registers" $registers

  # the tree: depth of every buffer, inverter and clock gate from the port
  set source [lindex [get_property $clock sources] 0]
  set front [list $source]
  set depth 0
  set per_level {}
  set level_arrivals {}
  set leaf_depths {}
  set slice_pins {}
  set slice_depths {}
  set chain {}
  set branched 0
  while {[llength $front] > 0} {
    set next {}
    set outputs {}
    foreach driver $front {
      set net [get_nets -quiet [get_full_name $driver]]
      if {[llength $net] == 0} {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {[llength $net] == 0} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $front] == 1 && [llength $loads] > 1} {
        set branched 1
      }
      foreach load $loads {
        if {[get_property $load is_hierarchical]} {
          lappend slice_pins [list $load $driver]
          dict incr slice_depths $depth
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[regexp {^ICG} [get_property $cell ref_name]] && [get_property $load lib_pin_name] ne "CLK"} continue
        if {![tree_cell $cell]} {
          dict incr leaf_depths $depth
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next $output
          lappend outputs $output
        }
      }
    }
    if {[llength $next] == 0} break
    incr depth
    dict set per_level $depth [llength $next]
    if {!$branched && [llength $next] == 1} {
      lappend chain [lindex $next 0]
    } else {
      set branched 1
    }
    set result [spread $outputs]
    dict set level_arrivals $depth [expr {$result eq "" ? "-" : [format %.0f [lindex $result 2]]}]
    set front $next
  }
  set depths [lsort -integer [dict keys $leaf_depths]]
  puts [format "clock_tree: %s levels %d, sinks at levels %s, tree cells per level %s" \
    $label $depth [join [lmap level $depths {format "%d (%d)" $level [dict get $leaf_depths $level]}] ", "] [join [dict values $per_level] " "]]
  if {[dict size $slice_depths] > 0} {
    puts "clock_tree: $label slice clock pins at levels [join [lmap level [lsort -integer [dict keys $slice_depths]] {format "%d (%d)" $level [dict get $slice_depths $level]}] {, }]"
  }
  puts "clock_tree: $label mean output arrival per level [join [dict values $level_arrivals] { }] ps"
  if {[llength $chain] > 0} {
    set end [lindex $chain end]
    puts [format "clock_tree: %s chain %d single-fanout buffers before the first branch, %.1f ps at %s" \
      $label [llength $chain] [arrival $end] [get_full_name [get_cells -of_objects $end]]]
  } else {
    puts "clock_tree: $label chain 0 single-fanout buffers before the first branch"
  }

  # the slices' clock pins and, read flat, their flops
  if {[llength $slice_flops] > 0 && [llength $slice_pins] == 0} {
    fail "$label: the tree reaches no slice clock pin"
  }
  if {[llength $slice_pins] > 0} {
    set pin_times {}
    set drivers {}
    foreach pair $slice_pins {
      lassign $pair pin driver
      lappend drivers $driver
      # a hierarchical pin has no arrival of its own, so the slice's first tree
      # input stands for it, which adds the slice's port wire
      set net [get_nets -quiet [get_full_name $pin]]
      set inside [get_pins -quiet -of_objects $net -filter "direction == input"]
      set result [spread $inside]
      if {$result ne ""} {
        lappend pin_times [lindex $result 2]
      }
    }
    set count [llength $pin_times]
    if {$count == 0} {
      fail "$label: no arrival at the slice clock pins"
    }
    set sorted [lsort -real $pin_times]
    lassign [spread $drivers] driver_count driver_least driver_mean driver_most
    puts [format "clock_tree: %s slice pins %d least %.1f mean %.1f most %.1f ps, at the first slice buffer (top drivers' outputs least %.1f mean %.1f most %.1f ps)" \
      $label $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$pin_times] / $count}] [lindex $sorted end] \
      $driver_least $driver_mean $driver_most]
    set inner [figure "$label slice registers" $slice_flops]
    if {$inner eq ""} {
      fail "$label: no slice register with a clock arrival"
    }
    figure "$label slice srams" $slice_srams
    skew "$label slice registers" $inner
    skew "$label design registers" [spread [concat $flops $slice_flops]]
  }
}

puts "clock_tree: $top $corner PASS"
