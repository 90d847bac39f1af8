# scan swap and stitch on the database; OpenROAD has no scan cells for ASAP7

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc skipped_by {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# swap every plain flop for its scan twin, scan enable connected, scan input open
proc scan_swap {skip_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[skipped_by $name $skip_patterns]} {
      incr kept
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan: no master $twin" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept plain"
  return $swapped
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# order by location in horizontal strips, alternating direction
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $strip}]
    set x [$box xMin]
    if {$row % 2} { set x [expr {-$x}] }
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $sorted { lindex $item 3 }]
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_buffer {block master input output name} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# stitch the scan flops of each clock domain into chains of equal length;
# domains maps a clock port to the scan port indexes that its chains use
proc scan_stitch {domains limit strip buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [$db findMaster $buffer_master]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $domains $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chains"
    }
  }
  dict for {clock ports} $domains {
    set flops [serpentine [dict get $by_clock $clock] $strip]
    set count [llength $flops]
    set chains [llength $ports]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $limit} { error "scan: $count flops on $clock need chains of $length, over $limit" }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [lindex $ports $chain]
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set previous [scan_port_net $block scan_in\[$index\]]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN]]
      }
      # the output port is driven by a buffer from the last flop; the RTL's tie goes
      set out [scan_port_net $block scan_out\[$index\]]
      foreach term [$out getITerms] {
        if {[$term isOutputSignal]} {
          set tie [$term getInst]
          odb::dbInst_destroy $tie
        }
      }
      set cell [scan_buffer $block $buffer $previous $out scan_out_buffer_$index]
      set last [lindex $members end]
      $cell setLocation {*}[$last getLocation]
      $cell setPlacementStatus PLACED
      puts "scan: chain $index on $clock, [llength $members] flops"
    }
  }
}
