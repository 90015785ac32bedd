# Port timing table of a session, for the check of the hand-off constraints

# The worst setup and hold slack of the paths from and to each signal port and each clock, one row each
proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::path_end_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

proc port_timing {{supply_ports {}}} {
  set rows {}
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $supply_ports} {
      continue
    }
    foreach delay {max min} {
      lappend rows "$port from $delay [worst_slack $delay -from [get_ports $port]]"
      lappend rows "$port to $delay [worst_slack $delay -to [get_ports $port]]"
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach delay {max min} {
      lappend rows "clock:$clock from $delay [worst_slack $delay -from [get_clocks $clock]]"
      lappend rows "clock:$clock to $delay [worst_slack $delay -to [get_clocks $clock]]"
    }
  }
  return $rows
}
