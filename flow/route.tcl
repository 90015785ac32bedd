# Routing: global, antennas, fill and detailed, then timing on extracted parasitics

source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ROUTE_START)

# Estimates of this stage
# A level may scale the slow corner's wire capacitance estimates here apart from the stages before (ROUTE_CAP_SCALE,
# the Makefile gives the reason), since this stage's repair on the global routes is the last before the detailed
# router fixes the wires.
if {[info exists ::env(ROUTE_CAP_SCALE)] && $::env(ROUTE_CAP_SCALE) ne ""} {
  scale_slow_capacitance {slow fast} $::env(ROUTE_CAP_SCALE)
}

# Layers and capacity
# TopMetal1 holds only the supply straps, so signals end on Metal5.
set_routing_capacity

# Guides that miss a pin
# CUGR's guides can leave a pin outside every guide of its net, where the pin lies a little above or to the right
# of a gcell's lower or left edge: on the top's build at commit 6a7bc6f the guides of 33,156 of its 40,679 nets
# missed a pin's centre, and the resizer's rebuffering stopped on one such net (RSZ-0074, a load pin one gcell
# beyond the net's last guide; run top-trial-route-cover). Those nets are routed again by the incremental router,
# whose routes reach their pins; this runs before the first parasitics estimate, since taking pins off nets after
# it stopped the repair (EST-0104, inconsistent parasitics state). On the same database the repair then ran to its
# end (-0.438 ns of setup and +0.037 ns of hold).
proc route_uncovered_pins {} {
  set uncovered {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
      continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
      [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    foreach pin $pins {
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set covered 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered $net
        break
      }
    }
  }
  utl::info FLW 232 "Routing again [llength $uncovered] nets whose guides miss a pin."
  # A pin taken off its net and put back marks the net for the incremental router.
  global_route -start_incremental -allow_congestion -use_cugr
  foreach net $uncovered {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion -use_cugr
}

# Global routing
pin_access
global_route -allow_congestion -use_cugr -verbose
if {$::env(ROUTE_REPAIR) eq "full"} {
  route_uncovered_pins
}
estimate_parasitics -global_routing
report_clock_slack "global route"
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/route_groute_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build/route_groute_timing.rpt

# Timing repair on the global routes
# The routed clock wires cross the lane's macro band with detours that the tree's estimate did not see, so the lane
# repairs setup and hold again at both corners. The top's nets were repaired on a global route after the trees (the
# tree_groute stage, +0.008 ns of setup after its repair), but this stage's own global route detoured some of them
# again, up to 1.37 pF on one sg13g2_buf_1, and setup read -9.887 ns here and -9.729 ns once routed and extracted
# (run top-trial-route). The top therefore repairs in full on this route, which the detailed router then follows.
if {$::env(ROUTE_REPAIR) eq "global_routing"} {
  repair_timing -setup -setup_margin 0.05 -hold -hold_margin 0.03
  legalize_and_reroute
  report_clock_slack "global route, repaired"
} elseif {$::env(ROUTE_REPAIR) eq "full"} {
  repair_global_route 1
  report_clock_slack "global route, repaired"
}

# Antennas
# Diodes are placed beside the gates of long nets and legalized, and only the touched nets are routed again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing
# The top's global route still overflows in a few gcells in the middle of the strip, and its detailed routing is
# the longest step of the flow (24,099 violations after the first round and none after the eighth, 48 minutes for
# the whole stage at eight threads in run top-full-third), so the level sets its number of rounds, and of the
# antenna rounds after it.
detailed_route -output_drc $build/route_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)

# Antennas left by the router
repair_routed_antennas $build/route_drc.rpt

report_wire_length -detailed_route -summary
report_design_area

# The database is written before extraction, which drops the router's patches.
write_checkpoint route

# Timing on extracted parasitics
extract_and_report route "extracted"
