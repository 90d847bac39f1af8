# outline in um, on the site grid (0.054 x 0.27); core inset by four rows
set die_width 121.50
set die_height 102.06
set core_inset 1.08

# SRAMs on the east edge, pins toward the spine
set sram_master fakeram7_64x256
set sram_gap_y 6.18
set sram_halo 2.0
set sram_channel 5.0

# routing and supply
set min_routing_layer M2
set max_routing_layer M6
set pin_layers_horizontal {M4 M6}
set supply_pin_layer M6

# taps every 25 um or closer
set tap_distance 25

# scan, chains cut from strips of flops ordered by location
set scan_chains 4
set scan_chain_limit 1000
set scan_skip_patterns {}
set scan_strip 2.7

# spare sets about 26 x 25 um apart, about 1% of the cells
set spare_pitch 30.0

# decaps of ten times the clock network's capacitance, within 10 um of an
# anchor where there is room
set decap_ratio 10
set decap_reach 10.0

# placement; the fanout bound also builds the scan_en tree
set place_density 0.60
set target_utilization 53
set max_fanout 24

# spine-facing pin groups, south to north, in the row station's order
set pin_groups {
  {win_*}
  {tap_*}
  {grad_*}
  {sym_*}
  {cfg_*}
  {test_mode scan_en scan_in* scan_out*}
}

# clock and reset at the middle of that edge, the group that spans it split
# around them; the tree then starts 50 um nearer the registers
set middle_pins {clk rst_n}
set middle_width 1.0

