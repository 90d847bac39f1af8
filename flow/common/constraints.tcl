# Reads an SDC file and stops the flow on any query in it that matches
# nothing, which the timer would only warn about.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list @QUERY@ $query] {
      set found [::loose_@QUERY@ {*}$args]
      if {"-quiet" ni $args && [llength $found] == 0} {
        error "constraints: '@QUERY@ $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error $message }
}
