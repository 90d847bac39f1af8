# ASAP7 views at the slow and fast corners, each with the slice's view of
# that corner; cell libraries come before the macros so that times stay in ps
# and loads in fF
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)

define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(SLICE_LIB_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(SLICE_LIB_FAST)] {
  read_liberty -corner fast $lib
}

source $platform/setRC.tcl

# The platform gives the mesh layers no resistance; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
