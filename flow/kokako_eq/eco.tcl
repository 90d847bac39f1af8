source flow/kokako_eq/corners.tcl
source flow/kokako_eq/settings.tcl
set_thread_count 12

# Clock power ECO on the routed database: which leaf clock buffers turn LVT
# (flow/common/clock_vt.tcl). This stage writes only the list; the finish
# stage applies it to the routed database before the fillers.
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_constraints constraints/kokako_eq/func.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed database, the finish stage's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

proc eco_figures {when} {
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    puts [format "clock_vt: %s %s mean register clock arrival %.1f ps, worst setup %.1f ps, hold %.1f ps" \
      $when $corner [mean_clock_arrival clk $corner] $setup $hold]
  }
}
source flow/common/clock_vt.tcl
eco_figures before
set swaps [clock_vt::swaps clk]
eco_figures after

set file [open $::env(OUT).swaps w]
foreach swap $swaps { puts $file $swap }
close $file
