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
      foreach slice [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *] {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
      }
    }
  } message]} {
    fail "reading the $top netlist: $message"
  }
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
} else {
  fail "SIDE must be flat or model"
}

# The budgets count from the clock edge at the port on both sides, since a
# view holds no register to take a reference pin from; the driving cell is
# left out, as when the views were written. A view holds arcs and no path
# exception, so both sides drop the exceptions too, and the ports compare arc
# for arc.
set source [open $sdc]
set text [read $source]
close $source
set file [open ${out}.sdc w]
puts $file "proc at_mean_arrival {clock} { list -clock \$clock }"
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} continue
  if {[string match {source */signoff/sdc.tcl*} $line]} continue
  puts $file $line
}
close $file
set ::clock_tree_built 1
if {[catch {read_sdc ${out}.sdc} message]} {
  fail "reading the constraints: $message"
}
set_propagated_clock [all_clocks]

# worst setup and hold slack through each port; constant ports and inputs
# that drive nothing carry no timing
proc drives_anything {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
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
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $file "$name [get_property $port direction] $setup $hold"
}
close $file
puts "handoff_check: timing $side $top [llength [get_ports *]] ports written to $out"
