# The router's timer counts an input port that drives nothing as an
# unconstrained endpoint once its input delay has a reference pin, which
# the port budgets get after the tree. The spare AHB address and write data
# bits are such ports, so that report alone is let pass; every other
# failure still stops the stage.
if {[catch {source flow/common/report.tcl} message]} {
  set others {}
  foreach failure $failures {
    set names [lrange [split [string trim $failure] \n] 1 end]
    set spare 1
    foreach name $names {
      set bterm [[ord::get_db_block] findBTerm [string trim $name]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        set spare 0
      } elseif {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
        set spare 0
      }
    }
    if {![string match "timing setup: Warning: There are * unconstrained endpoints.*" $failure] || !$spare} {
      lappend others $failure
    }
  }
  if {[llength $others]} { error $message }
  puts "report: [llength [lrange [split [string trim [lindex $failures 0]] \n] 1 end]] input ports without loads listed as unconstrained endpoints"
}
