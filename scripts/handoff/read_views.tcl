set failures 0
proc report {status message} {
  puts "handoff_check: $status $message"
  if {$status ne "PASS"} { incr ::failures }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    report FAIL "read: $name is not set"
    exit 1
  }
  return $::env($name)
}

# port names of a Liberty cell, bus members one by one
proc liberty_ports {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [get_name [$members next]] }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  return [lsort $names]
}

proc difference {left right} {
  set missing {}
  foreach name $left {
    if {$name ni $right} { lappend missing $name }
  }
  return $missing
}

set tool [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}]
set libs [setting HANDOFF_LIBS]

# layout views, on the kit's technology; the timer has no LEF reader, so it
# takes the pin names from the text
set masters {}
if {$tool eq "openroad"} {
  set tech_lef [setting TECH_LEF]
  if {[catch {read_lef $tech_lef} message]} {
    report FAIL "read: openroad technology $tech_lef: $message"
    exit 1
  }
}
foreach lef [setting HANDOFF_LEFS] {
  set name [file rootname [file tail $lef]]
  if {![file isfile $lef]} {
    report FAIL "read: $tool lef $lef is missing"
  } elseif {$tool eq "sta"} {
    set source [open $lef]
    set pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} [read $source]]]
    close $source
    dict set masters $name [lsort [lmap pin $pins {lindex $pin 1}]]
  } elseif {[catch {read_lef $lef} message]} {
    report FAIL "read: openroad lef $lef: $message"
  } elseif {[set master [[ord::get_db] findMaster $name]] eq "NULL"} {
    report FAIL "read: openroad lef $lef has no macro $name"
  } else {
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    dict set masters $name $pins
    report PASS "read: openroad lef $lef, macro $name, [llength $pins] pins"
  }
}

# timing views, each port set against the layout view
foreach lib $libs {
  set name [regsub {(_shift)?_(ss|tt|ff)$} [file rootname [file tail $lib]] {}]
  if {![file isfile $lib]} {
    report FAIL "read: $tool liberty $lib is missing"
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    report FAIL "read: $tool liberty $lib: $message"
    continue
  }
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/$name]
  if {[llength $cell] != 1} {
    report FAIL "read: $tool liberty $lib has no cell $name in library $library"
    continue
  }
  set ports [liberty_ports $cell]
  set problems {}
  if {[dict exists $masters $name]} {
    set missing [difference [dict get $masters $name] $ports]
    set extra [difference $ports [dict get $masters $name]]
    if {[llength $missing]} { lappend problems "[llength $missing] layout pins missing ([lrange $missing 0 4])" }
    if {[llength $extra]} { lappend problems "[llength $extra] pins not in the layout view ([lrange $extra 0 4])" }
  }
  if {![dict exists $masters $name]} {
    lappend problems "no layout view of $name to hold its pins against"
  }
  if {[llength $problems]} {
    report FAIL "read: $tool liberty $lib: [join $problems {; }]"
  } else {
    report PASS "read: $tool liberty $lib, cell $name, [llength $ports] pins"
  }
}

if {$failures > 0} {
  exit 1
}
