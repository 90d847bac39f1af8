# Worst setup and hold slack at every port of a level, in the static timer,
# from the delivered files alone: the cell libraries of one corner, and either
# the level's netlists with their parasitics (SIDE=flat) or its timing view
# in a wrapper with the same ports (SIDE=model), under the delivered plain
# constraints. Nothing else is sourced.
#
# The constraints count port budgets from the clock arrival at a register
# pin, which a view does not hold. The flat side therefore also writes that
# pin's early and late arrival (REFS), and the model side counts the same
# budgets from the clock edge with those arrivals added, which is what the
# reference pin means. Every other line of the constraints reads as it is.

proc fail {message} {
  puts "handoff_check: FAIL timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set side [setting SIDE]
set top [setting TOP]
set libs [setting LIBS]
set sdc [setting SDC]
set out [setting OUT]
set refs [setting REFS]
foreach path [concat $libs $sdc] {
  if {![file isfile $path]} { fail "missing $path" }
}

if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
} message]} {
  fail "reading the cell libraries: $message"
}

set source [open $sdc]
set text [read $source]
close $source
# every reference pin of the constraints, as written
set reference_pattern {-reference_pin \[get_pins \{([^\}]+)\}\]}
set reference_names [lsort -unique [lmap {whole name} [regexp -all -inline -- $reference_pattern $text] {set name}]]

if {$side eq "flat"} {
  # the level's netlists with their parasitics, each slice at its own path
  set netlists [setting NETLISTS]
  set spef [setting SPEF]
  foreach path [concat $netlists $spef] {
    if {![file isfile $path]} { fail "missing $path" }
  }
  if {[catch {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design $top
    read_spef $spef
    if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
      set slices [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *]
      if {![llength $slices]} { error "no instance of $::env(SLICE_MASTER)" }
      foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
      }
    }
  } message]} {
    fail "reading the $top netlist: $message"
  }
  # The project's own constraints (PROJECT=1, only to show that the plain
  # ones mean the same) take their references through a helper that wants to
  # know that the netlist holds the clock tree.
  set project [expr {[info exists ::env(PROJECT)] && $::env(PROJECT) eq "1"}]
  if {$project} { set ::clock_tree_built 1 }
  if {[catch {read_sdc $sdc} message]} {
    fail "reading $sdc: $message"
  }
  if {$project} { set_propagated_clock [all_clocks] }
  # the early and late arrival of each clock's rising edge at each reference
  # pin, from the pin's own arrivals (a pin property query on such a pin
  # stops the timer)
  report_checks -path_delay min_max -format end > /dev/null
  set file [open $refs w]
  foreach name $reference_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "reference pin $name is not in the netlist" }
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach bound {min max} {
      set paths [$vertex path_iterator rise $bound]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        dict lappend found $clock $bound [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
    if {![dict size $found]} { fail "reference pin $name has no clock arrival" }
    dict for {clock times} $found {
      if {![dict exists $times min] || ![dict exists $times max]} {
        fail "reference pin $name lacks an early or a late arrival of $clock"
      }
      puts $file "$name $clock [dict get $times min] [dict get $times max]"
    }
  }
  close $file
} elseif {$side eq "model"} {
  # the timing view alone, in a wrapper with the same ports
  set view [setting VIEW]
  if {![file isfile $view]} { fail "missing $view" }
  if {[catch {read_liberty $view} message]} {
    fail "reading $view: $message"
  }
  set cell [lindex [get_lib_cells -quiet */$top] end]
  if {$cell eq ""} { fail "$view has no cell $top" }
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output bidirect}} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set indices {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "  [string map {bidirect inout} $direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper ${out}_wrapper.v
  set file [open $wrapper w]
  puts $file "module handoff_model ([join [lmap c $connections {regsub {^\.(\S+)\(.*$} $c {\1}}] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  if {[catch {
    read_verilog $wrapper
    link_design handoff_model
  } message]} {
    fail "linking the view: $message"
  }

  # the reference arrivals that the flat side measured
  if {![file isfile $refs]} { fail "missing $refs" }
  set arrivals {}
  set file [open $refs]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4} { fail "$refs: unreadable line '$line'" }
    lassign $line name clock early late
    dict set arrivals $name,$clock [list $early $late]
  }
  close $file
  # A budget from a reference pin becomes one from the clock edge: an input
  # arrives, and an output is needed, later by the pin's late arrival for a
  # maximum and by its early arrival for a minimum, as the timer reads a
  # reference pin (it removes no common clock path for one).
  set lines {}
  set count 0
  foreach line [split $text \n] {
    incr count
    if {[regexp -- $reference_pattern $line -> name]} {
      if {![regexp {^\s*set_(input|output)_delay\s+(.*)$} $line -> kind words]} {
        fail "$sdc line $count: a reference pin outside a port delay"
      }
      if {![regexp -- {-clock (\S+)} $words -> clock]} { fail "$sdc line $count: a port delay without a clock" }
      if {![dict exists $arrivals $name,$clock]} { fail "$sdc line $count: no arrival of $clock at $name in $refs" }
      lassign [dict get $arrivals $name,$clock] early late
      if {![regexp -- {-(max|min) ([-0-9.eE]+)} $words -> bound value]} {
        fail "$sdc line $count: a port delay without one -max or -min value"
      }
      set shift [expr {($kind eq "input" ? 1 : -1) * ($bound eq "max" ? $late : $early)}]
      set words [regsub -- "-$bound $value" $words "-$bound [format %.6g [expr {$value + $shift}]]"]
      set words [regsub -- $reference_pattern $words {}]
      set line "set_${kind}_delay $words"
    }
    lappend lines $line
  }
  set model_sdc ${out}.sdc
  set file [open $model_sdc w]
  puts $file [join $lines \n]
  close $file
  if {[catch {read_sdc $model_sdc} message]} {
    fail "reading the constraints for the view: $message"
  }
} else {
  fail "SIDE must be flat or model"
}

# worst setup and hold slack through each port; constant ports and inputs
# that drive nothing carry no timing
proc drives_anything {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# inputs that the constraints bound by a delay that leaves the clock latency
# out (the asynchronous resets); a view holds no arc for them
set bounded {}
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[(get_ports [^]]+)\]\s*$} $line -> ports]} {
    foreach port [eval $ports] { lappend bounded [get_full_name $port] }
  }
}

set clocks [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set file [open $out w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $file "$name untimed"
    continue
  }
  if {[get_property $port direction] eq "input" && ![drives_anything $pin]} {
    puts $file "$name untimed"
    continue
  }
  # a view's bounded input has no arc into the cell, only its wire
  if {$side eq "model" && $name in $bounded
      && ![llength [get_timing_edges -from [get_pins view/$name]]]} {
    puts $file "$name untimed"
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  set kind [expr {$name in $bounded ? "bounded" : [get_property $port direction]}]
  puts $file "$name $kind $setup $hold"
}
close $file
puts "handoff_check: timing $side $top [llength [get_ports *]] ports written to $out"
