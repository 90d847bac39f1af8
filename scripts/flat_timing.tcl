proc fail {message} {
  puts "flat_timing: FAIL: $message"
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
set slice_master [setting SLICE_MASTER]
set libs [setting LIBS]
set netlists [setting NETLISTS]
set top_spef [setting TOP_SPEF]
set slice_spef [setting SLICE_SPEF]
set sdc [setting SDC]
set missing {}
foreach path [concat $netlists $top_spef $slice_spef $sdc $libs] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing {, }]"
}

# libraries and netlists, the slice's first
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
} message]} {
  fail "reading the design: $message"
}

# parasitics, the top's own nets and each slice instance at its path
set slices [get_cells -quiet -filter "ref_name == $slice_master" *]
if {[llength $slices] == 0} {
  fail "$top holds no $slice_master"
}
if {[catch {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
} message]} {
  fail "reading parasitics: $message"
}
puts "flat_timing: $top, [llength $slices] instances of $slice_master, corner $corner, mode $mode"

# the port budgets in the constraints measure the built clock tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}

set_propagated_clock [all_clocks]

# every register must be timed in this mode: a register clock pin without a
# clock, or a register data pin without a check (a clock gate that passes
# only the falling edge, a constant on the clock), drops the register from
# every check below without a message; spare flops have their data tied
set registers [all_registers -cells]
if {[llength $registers] == 0} {
  fail "no registers"
}
set register_names [dict create]
foreach cell $registers {
  dict set register_names [get_full_name $cell] 1
}
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set check_text [sta::redirect_string_end]
set unclocked {}
set unchecked {}
set section ""
foreach line [split $check_text \n] {
  if {[regexp {unclocked register/latch pin} $line]} {
    set section clock
  } elseif {[regexp {unconstrained endpoint} $line]} {
    set section endpoint
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "clock"} {
      lappend unclocked $name
    } elseif {$section eq "endpoint"} {
      set cell [file dirname $name]
      if {[dict exists $register_names $cell] && ![string match spare_* [file tail $cell]]} { lappend unchecked $name }
    } else {
      fail "clock check: a pin before any heading: $line"
    }
  } elseif {[string trim $line] ne ""} {
    fail "clock check: unread line: $line"
  }
}
puts [format "flat_timing: %s %s registers %d, clock pins without a clock %d, data pins without a check %d" \
  $corner $mode [llength $registers] [llength $unclocked] [llength $unchecked]]
if {[llength $unclocked] + [llength $unchecked] > 0} {
  puts "  [lrange [lsort [concat $unclocked $unchecked]] 0 9]"
  fail "[llength $unclocked] register clock pins without a clock, [llength $unchecked] register data pins without a check"
}

# every driver with a load must carry extracted parasitics; outputs left open
# (carry-outs, unused SRAM bits) have no net in the SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listing partial]} {
  fail "no annotation summary"
}
set unannotated {}
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat_timing: $count drivers without parasitics, [expr {$count - [llength $unannotated]}] of them unloaded; $partial partially annotated"
if {[llength $unannotated] > 0} {
  puts "  [lrange $unannotated 0 9]"
  fail "[llength $unannotated] loaded drivers without parasitics"
}

# A slice alone has no partly annotated driver, so one here is a net whose
# top and slice parasitics were not joined at the slice pin, and its wire
# delay would be missing.
if {$partial > 0} {
  set tail [string range $annotation [string first "partially unannotated drivers" $annotation] end]
  set drivers [regexp -all -inline -line {^ \S+$} $tail]
  puts "  [lrange [lmap driver $drivers {string trim $driver}] 0 9]"
  fail "$partial drivers partly annotated: parasitics not joined across the slice boundary"
}

# slack per check
set failed 0
foreach {check limit} {setup max hold min} {
  set wns [sta::worst_slack -$limit]
  set tns [sta::total_negative_slack -$limit]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no $check slack ($wns, $tns)"
  }
  puts [format "flat_timing: %s %s %s WNS %.1f ps TNS %.1f ps" $corner $mode $check $wns $tns]
  if {$wns < 0} {
    report_checks -path_delay $limit -format full_clock_expanded -digits 1
    incr failed
  }
}

if {$failed > 0} {
  fail "$corner $mode has negative slack"
}
puts "flat_timing: $corner $mode PASS"
