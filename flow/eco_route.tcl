# Routing after a repair on a routed database, shared by the finish stage and the ECO round
#
# FINISH_REROUTE chooses how the nets that a repair touched are routed again:
# - full: reroute_touched (flow/routed.tcl) routes the whole design globally again with CUGR, and the detailed
#   router then takes up the touched nets. The lane is closed this way (run lane-routed-ninth).
# - incremental: the global router follows the repair. It is started in incremental mode before the repair, so
#   that it records the nets which the repair and legalization change; at its end only those nets, their wires
#   removed, are routed globally, and every other net keeps its detailed route. On the top the fresh global route
#   of the full way detoured nets that the repair had not touched, one stage mask register's net to 1.45 pF, and
#   took setup from -1.916 to -2.648 ns (run top-trial-route-repair).
# FastRoute routes the touched nets here, since the incremental mode on a detailed route starts FastRoute's grid.

# Before the repair, after the fill cells are removed
proc start_repair_route {} {
  if {$::env(FINISH_REROUTE) eq "incremental"} {
    global_route -start_incremental -allow_congestion
  } elseif {$::env(FINISH_REROUTE) ne "full"} {
    utl::error FLW 230 "FINISH_REROUTE is '$::env(FINISH_REROUTE)', neither full nor incremental."
  }
}

# After the repair and the legalization of the cells it added or resized
proc reroute_repaired {before drc_report} {
  if {$::env(FINISH_REROUTE) eq "full"} {
    reroute_touched $before $drc_report
    return
  }
  set touched [destroy_touched_wires $before]
  utl::info FLW 231 "Repair touched $touched routed nets, routed again incrementally."
  global_route -end_incremental -allow_congestion
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
  repair_routed_antennas $drc_report
}
