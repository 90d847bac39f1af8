# Ports whose paths pass a clock crossing, in the static timer, from the
# delivered files: a level's netlists with parasitics and its plain
# constraints at one corner. For every port that has a budget on one clock,
# it lists the registers of another clock that the port reaches (an input)
# or that reach the port (an output), as counts of endpoints by clock (one
# for an output), and writes one line a port:
#   PORT input|output BUDGET-CLOCK CLOCK=REGISTERS ...
# A port whose registers are all on its budget clock has no crossing.

proc fail {message} {
  puts "handoff_check: FAIL crossings: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set top [setting TOP]
set libs [setting LIBS]
set netlists [setting NETLISTS]
set spef [setting SPEF]
set sdc [setting SDC]
set out [setting OUT]
foreach path [concat $libs $netlists $spef $sdc] {
  if {![file isfile $path]} { fail "missing $path" }
}
if {[catch {
  foreach lib $libs { read_liberty $lib }
  foreach netlist $netlists { read_verilog $netlist }
  link_design $top
  read_spef $spef
  if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
    foreach slice [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *] {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
  read_sdc $sdc
} message]} {
  fail "reading $top: $message"
}
report_checks -path_delay min_max -format end > /dev/null

set clocks [lmap clock [all_clocks] {get_name $clock}]
set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# the clock of a port's budget, as the timer reports its worst path
proc budget_clock {port direction} {
  with_output_to_variable text [list report_checks -through $port -path_delay min_max -fields {}]
  if {[regexp "$direction port clocked by (\\S+)\\)" $text -> clock]} { return $clock }
  return "-"
}

set file [open $out w]
set crossing 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  set direction [get_property $port direction]
  # the clocks of the registers at the other end of the port's paths
  set counts {}
  foreach clock $clocks {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths]} { dict set counts $clock [llength $paths] }
  }
  set own [budget_clock $port $direction]
  set words [lmap {clock count} $counts {string cat $clock = $count}]
  puts $file "$name $direction $own [join $words { }]"
  if {[llength [lsearch -all -not -exact [dict keys $counts] $own]]} { incr crossing }
}
close $file
puts "handoff_check: crossings $top: [llength [get_ports *]] ports written to $out, $crossing with registers of another clock"
