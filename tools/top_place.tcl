# laypnr repair settings for the top's placement, sourced by
# flow/kokako_eq/place.tcl ahead of repair_timing
set_opt_config -close_reachable 1 -area_per_period 20
