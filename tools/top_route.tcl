# laypnr settings for the top's routing stage, sourced by
# flow/kokako_eq/route.tcl after the constraints
set_opt_config -close_reachable 1 -area_per_period 20

# Long steps end early, with the design whole, once the time that the make
# call gives runs out.
if {[info exists ::env(ROUTE_DEADLINE)]} {
  set_deadline $::env(ROUTE_DEADLINE)
}
