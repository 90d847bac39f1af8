# one level's timing view at one corner and in one mode, each in a session of
# its own; the top reads its slices' view of the same corner and mode
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEW_LEVEL)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
set libs $::env(VIEW_LIBS)
if {$level eq "kokako_eq"} {
  read_lef $::env(SLICE_LEF)
  lappend libs $::env(SLICE_LIB)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(IN).odb

# The port driver would count into every arc of the view, so the constraints
# are read without their set_driving_cell lines. A view can't hold a bound
# that leaves the clock latency out, and would time each asynchronous reset
# against the clock of its synchronizer instead, so the resets get no arc.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sdc $::env(OUT)_view.sdc
set file [open $sdc w]
foreach line [split $text \n] {
  if {[string match *set_driving_cell* $line]} continue
  if {[regexp {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+(\[get_ports [^]]+\])\s*$} $line -> ports]} {
    set line "set_false_path -from $ports"
  }
  puts $file $line
}
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [file dirname $::env(IN)]/final.spef

# timer settings of the view, such as how inputs that share a net switch
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $level $::env(VIEW_LIB)
puts "handoff: $level $::env(VIEW_MODE) $::env(VIEW_CORNER) timing view written"
