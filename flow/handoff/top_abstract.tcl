set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

# one corner per session, the slices at the same corner as the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
foreach lib [concat $::env(VIEW_LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(IN).odb

# The port driver would count into every arc of the view, so the top's
# constraints are read without their set_driving_cell lines.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sdc $::env(OUT)_view.sdc
set file [open $sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} { puts $file $line }
}
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [file dirname $::env(IN)]/final.spef
write_timing_model -library_name kokako_eq_$::env(VIEW_CORNER) -cell_name kokako_eq $::env(VIEW_LIB)
puts "handoff: kokako_eq $::env(VIEW_CORNER) timing view written"

