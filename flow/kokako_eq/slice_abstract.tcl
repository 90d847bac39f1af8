set platform $::env(FLOW_HOME)/platforms/asap7

# one corner per session, so that each view keeps its own clock-to-output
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
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name eq_slice_$::env(VIEW_CORNER) -cell_name eq_slice $::env(OUT).lib

# layout view, once, from the slow session
# The placed slice has no signal wires yet, so every layer it will route on
# is closed over its whole outline before the abstract is written.
if {$::env(VIEW_CORNER) eq "ss"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
