# The router's timer counts an input port that drives nothing as an
# unconstrained endpoint once its input delay has a reference pin, which
# the port budgets get after the tree. The spare AHB address and write data
# bits are such ports, so that report alone is let pass; every other
# failure still stops the stage. The timer's notes on closed layers near
# the keep-out come in the same text and are dropped from it.
if {[catch {source flow/common/report.tcl} message]} {
  set others {}
  foreach failure $failures {
    if {![regexp {^timing setup: (.*)$} [string trim $failure] -> text]} {
      lappend others $failure
      continue
    }
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\[INFO }]
    set names [lrange $lines 1 end]
    set spare [llength $names]
    foreach name $names {
      set bterm [[ord::get_db_block] findBTerm [string trim $name]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        set spare 0
      } elseif {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
        set spare 0
      }
    }
    if {![string match "Warning: There are * unconstrained endpoints." [lindex $lines 0]] || !$spare} {
      lappend others $failure
    }
  }
  if {[llength $others]} { error $message }
  puts "report: [llength $names] input ports without loads listed as unconstrained endpoints"
}
