source flow/kokako_eq/corners.tcl
source flow/kokako_eq/settings.tcl
set_thread_count 12

read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_constraints constraints/kokako_eq/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# clock power ECO: the leaf clock buffers that the eco stage turned LVT
# (flow/common/clock_vt.tcl); same footprint and pins, so no wire moves
set file [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $file]] "\n"]
close $file
foreach swap $swaps {
  if {[llength $swap] != 2} { error "finish: unreadable line in $::env(ECO_SWAPS): $swap" }
  lassign $swap name master
  replace_cell $name $master
}
puts "finish: [llength $swaps] clock buffers from the eco stage"

# fillers only: decaps placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(OUT)_check.rpt
set file [open $::env(OUT)_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "finish: router violations $violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# parasitics, one set of rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/kokako_eq/report.tcl

set file [open $::env(OUT).rpt a]
foreach corner {slow fast} {
  with_output_to_variable slack_text {
    report_clock_latency -corner $corner -digits 1
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  puts $file "$corner corner\n$slack_text"
  puts "finish: $corner mean register clock arrival clk [format %.1f [mean_clock_arrival clk $corner]] ps, hclk [format %.1f [mean_clock_arrival hclk $corner]] ps"
}
close $file
