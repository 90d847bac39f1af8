# placement and timing figures, and the checks that stop the flow
set report_file $::env(OUT).rpt
set failures {}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
if {[string trim $setup_text] ne ""} {
  lappend failures "timing setup: [string trim $setup_text]"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $floating]} {
  lappend failures "supply: [llength $floating] pins on no net, first [lindex $floating 0]"
}

set illegal {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MX MY R180} || ![$inst isFixed]} { lappend illegal "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]" }
}
if {[llength $illegal]} { lappend failures "macros: $illegal" }

with_output_to_variable figures {
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
append figures "cells by flavour: $counts, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%\n"
set file [open $report_file w]
puts $file $figures
puts $file "failures: [llength $failures]"
foreach failure $failures { puts $file $failure }
close $file
puts $figures
if {[llength $failures]} {
  foreach failure $failures { puts "flow check: $failure" }
  error "flow checks failed: [llength $failures]"
}
