# Flat setup and hold of one mode at one corner, across the top and the partition copies

source flow/flat_load.tcl

set report_file $out/${mode}_$corner.rpt
set figures_file $out/${mode}_$corner.figures

# Worst and total negative slack of the endpoints that one clock captures
# An endpoint can end paths of several groups (a clock's own and an exception's), so each counts once, with its
# worst slack.
proc clock_slack {delay clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::path_end_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -to $clock -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [sta::path_end_property $path endpoint]]
    set slack [sta::path_end_property $path slack]
    if {$slack >= 0.0} {
      continue
    }
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
  }
  set total 0.0
  dict for {endpoint slack} $endpoints {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $endpoints]]
}

# Paths by the levels that they join
# A start or end point lies in the partition copy whose instance name begins its own name.
proc copy_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return ""
}

proc path_kind {path} {
  set start [copy_of [get_full_name [sta::path_end_property $path startpoint]]]
  set end [copy_of [get_full_name [sta::path_end_property $path endpoint]]]
  if {$start ne "" && $start eq $end} {
    return inside_partition
  } elseif {$start ne "" && $end ne ""} {
    return partition_to_partition
  } elseif {$start ne ""} {
    return partition_to_top
  } elseif {$end ne ""} {
    return top_to_partition
  }
  return top
}

set kinds {inside_partition partition_to_top top_to_partition partition_to_partition top}
set copy_inputs {}
set copy_outputs {}
foreach copy $copies {
  lappend copy_inputs {*}[get_pins $copy/* -filter "direction == input"]
  lappend copy_outputs {*}[get_pins $copy/* -filter "direction == output"]
}

# Figures
set figures {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
foreach clock [lsort $clocks] {
  foreach {check delay} {setup max hold min} {
    lassign [clock_slack $delay [get_clocks $clock]] worst total failing
    if {$worst eq ""} {
      continue
    }
    lappend figures [format "%s %s %s %s wns_ns %.3f" $mode $corner $clock $check $worst]
    lappend figures [format "%s %s %s %s tns_ns %.3f" $mode $corner $clock $check $total]
    lappend figures [format "%s %s %s %s failing_endpoints %d" $mode $corner $clock $check $failing]
  }
}
if {[llength $figures] == 0} {
  error "no clock captures any path"
}

# Worst path of each kind
# The 2,000 worst endpoints of each path group hold the worst paths inside the partitions and inside the top. The
# paths that cross a partition's pins are searched through those pins, since there are few of them. OpenSTA frees
# the paths of one search at the next, so only their slack and end points are kept.
set kind_paths {}
foreach {check delay} {setup max hold min} {
  set searches [list [list -group_path_count 2000]]
  foreach pins [list $copy_inputs $copy_outputs] {
    if {[llength $pins] > 0} {
      lappend searches [list -through $pins -group_path_count 1]
    }
  }
  foreach search $searches {
    foreach path [find_timing_paths -path_delay $delay -endpoint_path_count 1 {*}$search] {
      set kind [path_kind $path]
      set slack [sta::path_end_property $path slack]
      if {![dict exists $kind_paths $check $kind] || $slack < [lindex [dict get $kind_paths $check $kind] 0]} {
        dict set kind_paths $check $kind [list $slack [sta::path_end_property $path startpoint] \
          [sta::path_end_property $path endpoint]]
      }
    }
  }
}
foreach {check delay} {setup max hold min} {
  foreach kind $kinds {
    if {[dict exists $kind_paths $check $kind]} {
      lappend figures [format "%s %s all %s %s_wns_ns %.3f" $mode $corner $check $kind \
        [lindex [dict get $kind_paths $check $kind] 0]]
    }
  }
}

# Report
set channel [open $report_file w]
puts $channel "Flat timing, $design, mode $mode, corner $corner"
puts $channel "Partition copies: [join $copies {, }]"
puts $channel ""
puts $channel [join $figures "\n"]
close $channel

foreach {check delay} {setup max hold min} {
  set channel [open $report_file a]
  puts $channel "\nWorst $check paths of each group\n"
  close $channel
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report_file
  foreach kind $kinds {
    if {![dict exists $kind_paths $check $kind]} {
      continue
    }
    lassign [dict get $kind_paths $check $kind] slack startpoint endpoint
    set channel [open $report_file a]
    puts $channel "\nWorst $check path, $kind\n"
    close $channel
    report_checks -path_delay $delay -from $startpoint -to $endpoint -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report_file
  }
}

set channel [open $figures_file.new w]
puts $channel [join $figures "\n"]
close $channel
file rename -force $figures_file.new $figures_file
puts [join $figures "\n"]
