# laypnr repair settings for the top's clock tree stage, sourced by
# flow/kokako_eq/cts.tcl ahead of the tree
set_opt_config -close_reachable 1 -area_per_period 20
