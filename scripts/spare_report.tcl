proc fail {message} {
  puts "spare_report: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting LEVEL]
set odb [setting ODB]
set output [setting OUTPUT]
set limit [setting DISTANCE_LIMIT]
if {![file isfile $odb]} { fail "$level: missing $odb" }
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# spares and their sets
set sets [dict create]
set lines {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> set kind index]} continue
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} { lappend problems "$name is not placed" }
  lassign [$inst getLocation] x y
  set x [expr {$x / $units}]
  set y [expr {$y / $units}]
  if {$kind ne "tie" && $kind ne "dff" && ![$inst isDoNotTouch]} { lappend problems "$name is not dont_touch" }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    if {[$term getNet] eq "NULL"} { lappend problems "$name/[[$term getMTerm] getName] is open" }
  }
  dict lappend sets $set [list $x $y]
  lappend lines [format "%s,%s,%s,%s,%.3f,%.3f" $level $name $kind $master $x $y]
}
if {[llength $lines] == 0} { fail "$level: no spare cells in $odb" }

# set centres, and each register's distance to the nearest
set centres {}
dict for {set points} $sets {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set registers 0
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set best Inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name [$inst getName]
  }
  incr registers
}
if {$registers == 0} { fail "$level: no registers" }

set file [open $output a]
puts $file [join $lines \n]
close $file
puts [format "spare_report: %s %d spare cells in %d sets, %d registers, farthest %.1f um from a set (%s)" \
  $level [llength $lines] [dict size $sets] $registers $farthest $farthest_name]
if {$farthest > $limit} { lappend problems [format "%s is %.1f um from the nearest set, over %.1f" $farthest_name $farthest $limit] }
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
  fail "$level: [llength $problems] problems"
}
puts "spare_report: $level PASS"
