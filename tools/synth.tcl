# make passes the level through the environment
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set stages   $::env(SYNTH_STAGES)
set blackbox [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every flavour; the SRAM comes last because the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}

# registers pair by name with the RTL; constant and equal ones stay
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A price on leakage keeps SLVT cells well under the 32% bound; without it
# the FIR alone took two thirds of its cells in SLVT.
set_layout_estimate -figures {leak_price 0.3}

set read_options [list -top $top]
foreach module $blackbox {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages
report_results
report_self_check
write_netlist $out

# counts by cell; a black box has no library to count it by
if {$blackbox eq ""} {
  write_cell_counts -netlist $out -top $top -macro_lib [lindex $::env(SYNTH_LIBS) end] [file rootname $out].counts
} else {
  report_cell_usage
}
