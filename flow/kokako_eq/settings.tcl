# slice outline, from the slice's own settings
set slice_master eq_slice
set slice_settings [interp create]
$slice_settings eval { source flow/eq_slice/settings.tcl }
set slice_width [$slice_settings eval { set die_width }]
set slice_height [$slice_settings eval { set die_height }]
interp delete $slice_settings

# outline in um, on the site grid (0.054 x 0.27)
# width: edge, west slice, spine, east slice, edge
# height: edge, south band, four rows of slices and three channels, north band, edge
# The spine and the south band are sized by the spine logic as placed, not
# by the trunk wires alone: a 57 um spine over a 52 um band left the vertical
# layers of the spine far over capacity at global routing. The band then
# takes the height that keeps the die 1.6 times as tall as wide.
set core_inset 1.08
set spine_width 80.028
set channel 2.7
set south_band 87.75
set north_band 14.04
set die_width [expr {2 * $core_inset + 2 * $slice_width + $spine_width}]
set die_height [expr {2 * $core_inset + $south_band + 4 * $slice_height + 3 * $channel + $north_band}]
set die_ratio 1.6

# slice sites, row 0 south; the west column is mirrored so that its pins face the spine
set west_x $core_inset
set east_x [expr {$core_inset + $slice_width + $spine_width}]
set spine_left [expr {$core_inset + $slice_width}]
set spine_right $east_x
proc slice_y {row} {
  global core_inset south_band slice_height channel
  return [expr {$core_inset + $south_band + $row * ($slice_height + $channel)}]
}
set slice_sites {
  u_slice_w0 0 west MY
  u_slice_e0 0 east R0
  u_slice_w1 1 west MY
  u_slice_e1 1 east R0
  u_slice_w2 2 west MY
  u_slice_e2 2 east R0
  u_slice_w3 3 west MY
  u_slice_e3 3 east R0
}
set channel_limit 12.0

# estimator SRAM, standing (R0) at the east end of the south band, pins toward the spine
set sram_master fakeram7_64x256
set sram_orient R0
set macro_halo_x 1.08
set macro_halo_y [expr {$channel / 2}]

# keep-out at the south-west corner of the die, empty on every layer
set keepout {0 0 20 20}

# routing and supply
set min_routing_layer M2
set max_routing_layer M7
set slice_supply_layer M6
set strap_pitch 5.4
set mesh_layers {M8 M9}
set mesh_width 1.8
set mesh_spacing 1.8
set mesh_pitch 7.2

# bumps: pitch for each rail and pad size
set bump_pitch 50.0
set bump_pad 16.0

# taps every 25 um or closer
set tap_distance 25

# placement guidance by module, for the first placement only
# The registers of each row station keep to strips along both slice edges of
# their row, where the slice pins are. The LMS keeps to the middle of the
# spine across the channel between rows 1 and 2, and the bands' units to
# their bands, each with the logic of its registers' input cones. Left out
# of the LMS box, that logic lay along its edges and crossed them at 240% of
# the vertical tracks; left free, the estimator filled the spine up to row 2.
# The placer keeps other cells out of the boxes.
# Each entry: region, modules, whether input cones join, boxes.
set station_strip 8.1
set lms_reach 40.0
set south_modules {u_input u_detector u_estimator}
set north_modules {u_output u_regfile}
proc module_regions {} {
  global spine_left spine_right macro_halo_x macro_halo_y station_strip slice_height channel lms_reach
  global core_inset die_width die_height keepout south_modules north_modules
  set west_low [expr {$spine_left + $macro_halo_x}]
  set east_high [expr {$spine_right - $macro_halo_x}]
  set west_high [expr {$west_low + $station_strip}]
  set east_low [expr {$east_high - $station_strip}]
  set regions {}
  for {set row 0} {$row < 4} {incr row} {
    set low [slice_y $row]
    set high [expr {$low + $slice_height}]
    lappend regions u_station_$row u_station_$row 0 [list [list $west_low $low $west_high $high] [list $east_low $low $east_high $high]]
  }
  set middle [expr {[slice_y 2] - $channel / 2}]
  lappend regions u_lms u_lms 1 [list [list $west_high [expr {$middle - $lms_reach}] $east_low [expr {$middle + $lms_reach}]]]
  set right [expr {$die_width - $core_inset}]
  set band_top [expr {[slice_y 0] - $macro_halo_y}]
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  lappend regions south_band $south_modules 1 [list [list $keep_x1 $core_inset $right $band_top] [list $core_inset $keep_y1 $keep_x1 $band_top]]
  set band_low [expr {[slice_y 3] + $slice_height + $macro_halo_y}]
  lappend regions north_band $north_modules 1 [list [list $core_inset $band_low $right [expr {$die_height - $core_inset}]]]
  return $regions
}

# pins: the ADC bus and its clock on the south edge, all else on the north
set south_pins {adc_data* clk}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan: clk flops on chains 32 to 54, hclk flops on chain 55
set scan_domains {clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54} hclk {55}}
set scan_chain_limit 1000
set scan_skip_patterns {*_sync.stage1* *_sync.stage2*}
set scan_strip 2.7
set max_fanout 24

# spare sets at most 40 um apart, about 1% of the cells
set spare_pitch 40.0

# decaps of ten times the clock network's capacitance, within 10 um of a
# leaf clock buffer where there is room
set decap_ratio 10
set decap_reach 10.0

# placement
set place_density 0.55
