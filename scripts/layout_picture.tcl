# picture of a layout for the documents
# usage: openroad -exit scripts/layout_picture.tcl with DEF, LEFS, IMAGE and WIDTH in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width $::env(WIDTH) $::env(IMAGE)
