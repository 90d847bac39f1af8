source flow/kokako_eq/corners.tcl
source flow/kokako_eq/settings.tcl
set_thread_count 12

read_db $::env(IN).odb
source flow/common/constraints.tcl
read_constraints constraints/kokako_eq/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(CTS_HOOK)

# The platform's clock wire value is near M2's; the trunk runs on M5 and up.
set_wire_rc -clock -layer M5

# SRAM clock pin off the tree
# The tree builder would give the SRAM a macro tree of its own and clock it
# well before the flops. It is hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# trees, in ps
# The slices are sinks that carry their own insertion delay (the clock tree
# path of their timing views), so the builder clocks their pins that much
# ahead of the top's registers. The skew bound keeps the port registers
# within the 30 ps of the mean that the port budgets allow.
source $::env(CTS_TREE)

# Each SRAM clock pin gets a buffer of its own beside it, fed from the input
# of the nearest leaf buffer that drives flops, so that the SRAM is clocked
# with those flops.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [lsearch -exact $leaf_buffers $driver] < 0} {
      lappend leaf_buffers $driver
    }
  }
}
set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach leaf $leaf_buffers {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - round(($macro_halo_x + 1.0) * $units)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk by [$buffer getName], beside leaf [$best getName] [format %.1f [expr {$best_distance / double($units)}]] um away"
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints constraints/kokako_eq/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance: the mean clock arrival of the south capture bank, the north
# output bank and the slices' own registers, each slice counted at its pin
# plus the clock tree path of its view at that pin's slew
proc view_latency {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set start [string first {pin("clk")} $text]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
    set slews [split $index ,]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set step 1} {$step < [llength $slews]} {incr step} {
      set high [lindex $slews $step]
      if {$slew <= $high || $step == [llength $slews] - 1} {
        set low [lindex $slews [expr {$step - 1}]]
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $delays [expr {$step - 1}]] + $share * ([lindex $delays $step] - [lindex $delays [expr {$step - 1}]])}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2}]
}
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -scene $corner $pin }
  regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
  return $slew
}
set south_edge [slice_y 0]
set north_edge [expr {[slice_y 3] + $slice_height}]
set balance_text ""
foreach corner {slow fast} {
  set lib [expr {$corner eq "slow" ? $::env(SLICE_LIB_SLOW) : $::env(SLICE_LIB_FAST)}]
  set banks {south {} spine {} north {} slices {}}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
    set y [expr {$y / double($units)}]
    set bank [expr {$y < $south_edge ? "south" : ($y > $north_edge ? "north" : "spine")}]
    dict lappend banks $bank $time
  }
  foreach {name row column orient} $slice_sites {
    set pin $name/clk
    set slew [pin_slew $pin $corner]
    set at [pin_arrival $pin $corner]
    set own [view_latency $lib $slew]
    dict lappend banks slices [expr {$at + $own}]
    append balance_text [format "cts: %s %s pin %.1f ps, slew %.1f ps, view latency %.1f ps\n" $corner $name $at $slew $own]
  }
  dict for {bank times} $banks {
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append balance_text [format "cts: %s %s mean clock arrival %.1f ps over %d sinks, spread %.1f to %.1f\n" \
      $corner $bank $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts -nonewline $balance_text

with_output_to_variable tree_text {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
puts $tree_text

# setup on the slow corner
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# hold, which binds at the fast corner
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def

estimate_parasitics -placement
source flow/kokako_eq/report.tcl
set file [open $::env(OUT).rpt a]
puts $file $balance_text
puts $file $tree_text
foreach corner {slow fast} {
  puts $file "mean register clock arrival $corner [format %.1f [mean_clock_arrival clk $corner]]"
  puts $file "mean register clock arrival hclk $corner [format %.1f [mean_clock_arrival hclk $corner]]"
  with_output_to_variable slack_text {
    report_clock_latency -corner $corner -digits 1
    report_tns -digits 1
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  puts $file "$corner corner\n$slack_text"
}
close $file
