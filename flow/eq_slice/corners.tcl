# ASAP7 views at the slow and fast corners; cell libraries come before the
# SRAM's so that times stay in ps and loads in fF
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {L R SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}

# parasitics per layer, the same at both corners
source $platform/setRC.tcl
