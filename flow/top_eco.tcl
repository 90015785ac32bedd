# Top: the partitions' clk_core pins balanced on extracted parasitics

# The tree stage delays each partition's clk_core pin by a chain of sg13g2_buf_4 beside it until its estimated
# arrival is LANE_CORE_CLOCK_DELAY after the latest of the four (flow/top_cts.tcl), but the routed clock wires
# differ from the estimate: in run top-full-third the four partitions' first registers took their clock between
# 3.560 and 3.717 ns at the slow corner, and that 0.157 ns with the partition's own spread of 0.614 ns made the
# skew across levels 0.771 ns against 0.7 ns. Here each partition's chain buffers go down in size, one buffer and
# one step at a time, while that brings its pin's extracted arrival nearer the latest pin's without passing it by
# more than 10 ps. No net is added, so every wire keeps its extracted parasitics.
proc partition_clock_arrival {lane} {
  return [get_property [get_pins $lane/clk_core] arrival_max_rise]
}

proc balance_partition_clocks {} {
  # Arrivals are read as properties only on updated timing.
  report_worst_slack -max
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dptrg_lane"} {
      lappend lanes [$inst getName]
    }
  }
  set arrivals [lmap lane $lanes {partition_clock_arrival $lane}]
  set target [tcl::mathfunc::max {*}$arrivals]
  set smaller {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  set resized 0
  foreach lane $lanes before $arrivals {
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match ${lane}_core_delay_* [$inst getName]]} {
        lappend chain $inst
      }
    }
    set improved 1
    while {$improved} {
      set improved 0
      set now [partition_clock_arrival $lane]
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $smaller $master]
        if {$index < 0 || $index == [llength $smaller] - 1} {
          continue
        }
        set next [lindex $smaller [expr {$index + 1}]]
        replace_cell [$inst getName] $next
        set trial [partition_clock_arrival $lane]
        if {$trial <= $target + 0.010 && abs($target - $trial) < abs($target - $now)} {
          set improved 1
          incr resized
          set now $trial
        } else {
          replace_cell [$inst getName] $master
        }
      }
    }
    utl::info FLW 245 [format "%s clk_core pin: %.3f to %.3f ns on extracted parasitics (latest %.3f ns)." \
      $lane $before [partition_clock_arrival $lane] $target]
  }
  utl::info FLW 246 "Resized $resized partition clock delay buffers."
}
balance_partition_clocks
