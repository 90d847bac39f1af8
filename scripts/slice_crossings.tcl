# worst paths through the slices' pins, after the flat timing session's own checks
source scripts/flat_timing.tcl

set inputs {}
set outputs {}
foreach slice [get_cells -filter "ref_name == $slice_master" *] {
  foreach pin [get_pins [get_full_name $slice]/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_en|test_mode)$} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "no slice pins to time through"
}
puts "crossings: $corner $mode [llength $inputs] input pins, [llength $outputs] output pins"

# scan pins in and out, then the station paths alone
foreach {label pins} [list into $inputs out $outputs] {
  set data_pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/scan_(in|out)\[}]
  foreach {scope through} [list all $pins data [get_pins $data_pins]] {
    foreach {check limit} {setup max hold min} {
      set paths [find_timing_paths -through $through -path_delay $limit -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "no $check path $label the slices ($scope pins)"
      }
      set path [lindex $paths 0]
      puts [format "crossings: %s %s %s %s pins %s slack %.1f ps, %s to %s" $corner $mode $label $scope $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts "crossings: $corner $mode PASS"
