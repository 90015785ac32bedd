# Top: the routing stage (flow/route.tcl), with guides that cover their pins after every global route
# (flow/top_guides.tcl) and its timing repair on placement estimates inside the global router's incremental mode
#
# The routing stage's setup repair on global-route estimates restores nets from guides that can miss a pin
# (GRT-0304) and then stops with RSZ-0074. Here each repair_timing of the stage times the nets on placement
# estimates, which the resizer does not build from global routes, while the global router's incremental mode
# records the nets that it changes; the incremental route at its end routes those nets, the guides are covered
# again, and the stage goes on with global-route estimates. The lane's ECO round repairs the same way on extracted
# parasitics (flow/eco.tcl). Buffer removal stays off: in the incremental mode it merges nets that the router's
# FastRoute structures do not hold (GRT-0013).
source flow/top_guides.tcl

rename repair_timing tool_repair_timing
proc repair_timing {args} {
  estimate_parasitics -placement
  global_route -start_incremental -use_cugr -allow_congestion
  tool_repair_timing {*}$args -skip_buffer_removal
  # The router finds no pin access on a cell off the rows (DRT-0073 stopped the stage), so the repair's cells are
  # legalized before the incremental route ends.
  detailed_placement
  global_route -end_incremental -use_cugr -allow_congestion
  estimate_parasitics -global_routing
}

source flow/route.tcl
