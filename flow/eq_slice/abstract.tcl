# one corner per session, so that each view keeps its own clock-to-output
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN).odb

# The port driver would count into every arc of the view, so the slice's
# constraints are read without their set_driving_cell lines.
set source [open constraints/eq_slice/func.sdc]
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
write_timing_model -library_name eq_slice_$::env(VIEW_CORNER) -cell_name eq_slice $::env(OUT).lib
puts "abstract: $::env(VIEW_CORNER) mean register clock arrival [format %.1f [mean_clock_arrival clk]] ps"

# layout view, once, from the slow session; every routed layer is closed
# over the outline except at the pins
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(IN)]/eq_slice.lef
}
