proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set top [setting TOP]
set sdc [setting SDC]
foreach path [concat [setting LIBS] [setting NETLISTS] [setting TOP_SPEF] $sdc] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# limit from the constraints, the smallest where several are set
set handle [open $sdc]
set limit ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
}
close $handle
if {$limit eq ""} {
  fail "$sdc sets no clock-path slew limit"
}

if {[catch {
  foreach lib [setting LIBS] {
    read_liberty $lib
  }
  foreach netlist [setting NETLISTS] {
    read_verilog $netlist
  }
  link_design $top
  read_spef [setting TOP_SPEF]
  if {[info exists ::env(SLICE_MASTER)] && $::env(SLICE_MASTER) ne ""} {
    foreach slice [get_cells -quiet -filter "ref_name == $::env(SLICE_MASTER)" *] {
      read_spef -path [get_full_name $slice] [setting SLICE_SPEF]
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "reading the design: $message"
}

# the tree from each clock source, through buffers, inverters and clock gates,
# to the clock pins that it feeds
set tree {}
set visited [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front $source
    lappend tree $source
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach driver $front {
    # a port, or a hierarchical pin, names the net below it
    set net [get_nets -quiet [get_full_name $driver]]
    if {[llength $net] == 0} {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {[llength $net] == 0} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      if {[get_property $load is_hierarchical]} {
        lappend next $load
        continue
      }
      lappend tree $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
        if {[regexp {^ICG} [get_property $cell ref_name]] && [get_property $load lib_pin_name] ne "CLK"} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree $output
          lappend next $output
        }
      }
    }
  }
  set front $next
}
if {[llength $tree] < 2} {
  fail "no clock tree found"
}

# slew at every pin of the tree
set worst 0.0
set worst_pin ""
set over 0
foreach pin $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "clock_slew: %s %.1f ps over %.1f ps" [get_full_name $pin] $slew $limit]
    }
  }
}
puts [format "clock_slew: %s %s %d tree pins, worst %.1f ps at %s, limit %.1f ps, %d over" \
  $corner $mode [llength $tree] $worst $worst_pin $limit $over]
if {$over > 0} {
  fail "$corner $mode clock slew over the limit at $over pins"
}
puts "clock_slew: $corner $mode PASS"
