source flow/eq_slice/corners.tcl
source flow/eq_slice/settings.tcl

read_db $::env(IN).odb
source flow/common/constraints.tcl
read_constraints constraints/eq_slice/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform's clock wire value is near M2's; the tree runs on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs on a macro tree of their own and
# clock them well before the flops. They are hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# tree, by the router's own settings
source $::env(CTS_HOOK)

# Each SRAM clock pin gets a buffer of its own beside it, fed from two
# levels above the nearest ungated leaf buffer, so that its long wire and
# the buffer take the place of the levels skipped. The gated leaves near the
# SRAMs would clock them only when enabled.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[lsearch -exact $leaf_buffers $driver] < 0 && [ungated_leaf $net]} { lappend leaf_buffers $driver }
  }
}

# channel beside the SRAM pins opened for these buffers and the hold buffers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach leaf $leaf_buffers {
    lassign [[$leaf findITerm Y] getAvgXY] found lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set source [[$best findITerm A] getNet]
  foreach term [$source getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set source [[[$term getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - round(($sram_halo + 1.0) * $units)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk by [$buffer getName] ([[$best getMaster] getName]), beside leaf [$best getName] [format %.1f [expr {$best_distance / double($units)}]] um away"
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints constraints/eq_slice/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable tree_text {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
puts $tree_text
foreach corner {slow fast} {
  puts "cts: mean register clock arrival at $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
}

# setup on the slow corner
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# hold at both corners
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/common/report.tcl
set file [open $::env(OUT).rpt a]
puts $file $tree_text
foreach corner {slow fast} {
  puts $file "mean register clock arrival $corner [format %.1f [mean_clock_arrival clk $corner]]"
  with_output_to_variable slack_text {
    report_clock_latency -corner $corner -digits 1
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
  }
  puts $file "$corner corner\n$slack_text"
}
close $file

write_db $::env(OUT).odb
write_def $::env(OUT).def
