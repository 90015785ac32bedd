# Top: the routing stage (flow/route.tcl), with guides that cover their pins after every global route
# (flow/top_guides.tcl) and its timing repair on placement estimates inside the global router's incremental mode
#
# With the guides covered, the repaired top's tree stage ran its repairs to their end, but the routing stage's setup
# repair, which starts from -7.1 ns on estimates scaled by ROUTE_CAP_SCALE, restored 37 nets short of a pin
# (GRT-0304) and stopped with RSZ-0074 (run rtl-repairs-layout). Here each repair_timing of the stage times the
# nets on placement estimates, which the resizer does not build from global routes, while the global router's
# incremental mode records the nets that it changes; the incremental route at its end routes those nets, the
# guides are covered again, and the stage goes on with global-route estimates. The lane's ECO round repairs the same
# way on extracted parasitics (flow/eco.tcl). Buffer removal stays off: in the incremental mode it merges nets
# that the router's FastRoute structures do not hold, and the first try stopped with GRT-0013 at its first move.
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
