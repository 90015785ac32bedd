# clk_core arrival at every register and macro clock pin of the top and the partition copies, at one corner

source flow/flat_load.tcl

set clock clk_core
set report_file $out/clock_skew_$corner.rpt

# Limits
# The plan's budgets hold for the whole tree, partition insides included. A test may tighten them through the
# environment, never loosen them.
set limits {skew 0.7 insertion 5.1}
foreach {name variable} {skew CLOCK_SKEW_LIMIT_NS insertion CLOCK_INSERTION_LIMIT_NS} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![string is double -strict $::env($variable)] || $::env($variable) > [dict get $limits $name]} {
      error "$variable = $::env($variable) would loosen the $name limit of [dict get $limits $name] ns"
    }
    dict set limits $name $::env($variable)
  }
}

# Arrival of the clock's rising edge at a pin
# The pin sees the source's rising edge as a rise or, behind an inversion, a fall, and each path's tag names its
# clock and source edge. The arrival is the mean of the early and late arrivals. The derates are symmetric, so
# that is the arrival without on-chip variation, which the budgets mean.
proc rising_edge_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  set ideal 0
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \((clock prop|clock ideal)\)} [$path tag] -> name edge kind]} {
          continue
        }
        if {$name ne $clock || $edge ne "^"} {
          continue
        }
        if {$kind eq "clock ideal"} {
          set ideal 1
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $early $late $ideal]
}

proc region_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return $::design
}

# Sinks
# Every register and macro clock pin that the clock reaches. Clock gates pass the clock on and are no sinks. A
# register that no clock reaches in functional mode means a broken tree.
sta::find_timing
set sinks {}
set unclocked {}
set ideal {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [rising_edge_arrival $pin $clock]
  if {$arrival eq ""} {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked $name
    }
    continue
  }
  if {[lindex $arrival 3]} {
    lappend ideal $name
  }
  dict set sinks $name [lrange $arrival 0 2]
}
if {[dict size $sinks] == 0} {
  error "$clock reaches no register or macro clock pin"
}

# Spread per region and over the whole tree
# Skew is taken over every sink of the clock, not only over pairs of registers that exchange data. The plan sets
# the budget for the whole tree, partition insides included, and the top balances its own sinks against the
# partitions' insertion delay, so the widest spread anywhere is the figure that it must meet.
proc spread {names} {
  set earliest ""
  set latest ""
  foreach name $names {
    set arrival [lindex [dict get $::sinks $name] 0]
    if {$earliest eq "" || $arrival < [lindex [dict get $::sinks $earliest] 0]} {
      set earliest $name
    }
    if {$latest eq "" || $arrival > [lindex [dict get $::sinks $latest] 0]} {
      set latest $name
    }
  }
  return [list $earliest $latest]
}

set lines {}
lappend lines "Clock $clock, design $design, functional mode, corner $corner"
lappend lines [format "%d sinks, %d unclocked register clock pins, %d with an ideal clock" \
  [dict size $sinks] [llength $unclocked] [llength $ideal]]
lappend lines ""
lappend lines [format "%-10s %6s %9s %9s %9s %9s  %s" region sinks first_ns last_ns spread_ns late_ns "latest sink"]
set regions {}
dict for {name arrival} $sinks {
  dict lappend regions [region_of $name] $name
}
foreach region [lsort [dict keys $regions]] {
  set names [dict get $regions $region]
  lassign [spread $names] earliest latest
  set late 0.0
  foreach name $names {
    set late [expr {max($late, [lindex [dict get $sinks $name] 2])}]
  }
  set first [lindex [dict get $sinks $earliest] 0]
  set last [lindex [dict get $sinks $latest] 0]
  lappend lines [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %s" $region [llength $names] $first $last \
    [expr {$last - $first}] $late $latest]
}

lassign [spread [dict keys $sinks]] earliest latest
set first [lindex [dict get $sinks $earliest] 0]
set insertion [lindex [dict get $sinks $latest] 0]
set skew [expr {$insertion - $first}]
lappend lines ""
lappend lines "Earliest sink: $earliest at [format %.3f $first] ns"
lappend lines "Latest sink: $latest at [format %.3f $insertion] ns"
lappend lines ""

# Verdict
set failed 0
foreach {name value} [list insertion $insertion skew $skew] {
  set limit [dict get $limits $name]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend lines [format "%s %s %s_ns %.3f limit %.3f %s" $clock $corner $name $value $limit $verdict]
}
if {[llength $unclocked] > 0 || [llength $ideal] > 0} {
  set failed 1
  lappend lines [format "%s %s unclocked %d ideal %d FAIL: %s" $clock $corner [llength $unclocked] \
    [llength $ideal] [lrange [concat $unclocked $ideal] 0 9]]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit $failed
