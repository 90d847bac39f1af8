# Clock power ECO on the routed database: clock buffers that have time to
# spare become LVT.
#
# An LVT buffer of the kit has the footprint, pins and wires of its SLVT
# twin and only another threshold implant, so the change moves no cell and
# no wire. At TT it takes about a fifth less internal energy per transition
# (BUFx4 0.99 against 1.23 fJ at 40 ps and 5.8 fF), and at SS it is 8 to
# 14 ps slower. A buffer turns LVT only where every clock pin below it, with
# that delay added, still arrives at SS no later than the latest register of
# the level arrived before the change, so the level's latest clock arrival
# does not move and its earliest registers move towards it. The leaves go
# first, then their parents, one height at a time, timed again after each;
# a buffer whose pins land late all the same is put back. Buffers with a
# block's clock pin below them are left as they are, so that the top keeps
# its balance against the slices' views.
#
# clock_vt::swaps returns a sorted list of {instance master} pairs. The
# caller has read the routed database, the constraints and its extracted
# parasitics.

namespace eval clock_vt {
  variable step_ps 14.0
  variable guard_ps 1.0
}

proc clock_vt::is_tree_cell {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]}]
}

proc clock_vt::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# tree cells and clock gates below a cell, and the clock pins it drives
proc clock_vt::fanout {inst} {
  set cells {}
  set pins {}
  set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} { return [list {} {}] }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set sink [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[is_tree_cell $sink] || ([is_gate $sink] && $pin eq "CLK")} {
      lappend cells $sink
    } else {
      lappend pins [list $sink $pin]
    }
  }
  return [list $cells $pins]
}

# the timer names a pin without the database's escapes
proc clock_vt::pin_name {inst pin} {
  return "[string map {\\ {}} [$inst getName]]/$pin"
}

proc clock_vt::arrivals {clock} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] slow] {
    dict set times [get_full_name $pin] $time
  }
  return $times
}

proc clock_vt::swaps {clock} {
  variable step_ps
  variable guard_ps
  set block [ord::get_db_block]

  # the tree from the clock port, breadth first
  set queue {}
  foreach term [[$block findNet $clock] getITerms] {
    if {[$term isInputSignal]} { lappend queue [$term getInst] }
  }
  set order {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [fanout $inst] cells pins
    set below_cells($inst) $cells
    set own_pins($inst) $pins
    lappend order $inst
    lappend queue {*}$cells
  }

  # every clock pin below each cell, and whether a block's pin is among them
  foreach inst [lreverse $order] {
    set names {}
    set block_below 0
    foreach item $own_pins($inst) {
      lassign $item sink pin
      lappend names [pin_name $sink $pin]
      if {[[$sink getMaster] isBlock]} { set block_below 1 }
    }
    foreach cell $below_cells($inst) {
      lappend names {*}$below($cell)
      if {$has_block($cell)} { set block_below 1 }
    }
    set below($inst) $names
    set has_block($inst) $block_below
    set height 1
    foreach cell $below_cells($inst) {
      if {![is_gate $cell]} { set height [tcl::mathfunc::max $height [expr {$height_of($cell) + 1}]] }
    }
    set height_of($inst) $height
  }
  set heights [tcl::mathfunc::max {*}[lmap inst $order {set height_of($inst)}]]

  # the latest register of the level, before the change
  set times [arrivals $clock]
  set latest -Inf
  set registers 0
  foreach inst $order {
    foreach item $own_pins($inst) {
      lassign $item sink pin
      set master [[$sink getMaster] getName]
      if {![string match *DFF* $master] && ![string match SDF* $master]} continue
      set name [pin_name $sink $pin]
      if {![dict exists $times $name]} continue
      set latest [tcl::mathfunc::max $latest [dict get $times $name]]
      incr registers
    }
  }
  if {$registers == 0} { error "clock_vt: no register of $clock has an arrival" }
  set limit [expr {$latest - $guard_ps}]

  proc latest_below {inst times} {
    upvar 1 below below
    set worst -Inf
    foreach name $below($inst) {
      if {[dict exists $times $name]} { set worst [tcl::mathfunc::max $worst [dict get $times $name]] }
    }
    return $worst
  }

  # from the leaves up, one height at a time, timed again after each
  set swapped {}
  set chosen 0
  set restored 0
  for {set height 1} {$height <= $heights} {incr height} {
    set step {}
    foreach inst $order {
      if {$height_of($inst) != $height || $has_block($inst) || [is_gate $inst]} continue
      set master [[$inst getMaster] getName]
      if {![string match BUF*_SL $master]} continue
      if {[latest_below $inst $times] + $step_ps > $limit} continue
      replace_cell [$inst getName] "[string range $master 0 end-2]L"
      lappend step $inst
    }
    incr chosen [llength $step]

    # put back any cell whose pins now arrive after the level's latest register
    for {set round 0} {$round < 8} {incr round} {
      set times [arrivals $clock]
      set late {}
      foreach inst $step {
        if {[latest_below $inst $times] > $latest} { lappend late $inst }
      }
      if {![llength $late]} break
      foreach inst $late {
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] "[string range $master 0 end-1]SL"
        set step [lsearch -all -inline -not -exact $step $inst]
        incr restored
      }
    }
    if {$round == 8} { error "clock_vt: cells still late after 8 rounds" }
    puts [format "clock_vt: %s height %d, %d cells to LVT" $clock $height [llength $step]]
    lappend swapped {*}$step
  }

  set times [arrivals $clock]
  set now -Inf
  dict for {name time} $times { set now [tcl::mathfunc::max $now $time] }
  puts [format "clock_vt: %s %d tree cells, %d registers, latest register before %.1f ps at SS" \
    $clock [llength $order] $registers $latest]
  puts [format "clock_vt: %s %d buffers to LVT (%d chosen, %d put back), latest clock pin now %.1f ps" \
    $clock [llength $swapped] $chosen $restored $now]
  set result {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $swapped] {
    lappend result [list [$inst getName] [[$inst getMaster] getName]]
  }
  return $result
}
