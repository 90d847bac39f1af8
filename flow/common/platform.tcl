# ASAP7 views, slow corner; the cell libraries come before the SRAM's so that
# times stay in ps and loads in fF
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {L R SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}

# parasitics per layer
source $platform/setRC.tcl
