# Top: timing repair on placement estimates inside the global router's incremental mode (flow/top_tree_groute.tcl,
# flow/top_route.tcl)
#
# The resizer builds each net's tree from its global route. On the top some routes cannot be read: nets restored
# from guides that miss a pin (GRT-0304) stop a repair with RSZ-0074, and a CUGR segment that is neither horizontal,
# vertical nor a via stops the parasitic update with GRT-0265. Here each repair_timing times the nets on placement
# estimates, which the resizer does not build from global routes, while the global router's incremental mode
# records the nets that it changes; the incremental route at its end routes those nets, the guides are covered
# again (flow/top_guides.tcl), and the stage goes on with global-route estimates. The lane's ECO round repairs the
# same way on extracted parasitics (flow/eco.tcl). Buffer removal stays off: in the incremental mode it merges nets
# that the router's FastRoute structures do not hold (GRT-0013). Buffering stays off too: without removal, each
# repair put rebuffer cells in front of the last, and strings of 20 to 30 sg13g2_buf_1 on nets a few microns long
# held the top's worst paths. The repair sizes, swaps pins and clones; the trees and repair_design buffer the long
# nets. The router finds no pin access on a cell off the rows (DRT-0073), so the repair's cells are legalized before
# the incremental route ends.
rename repair_timing tool_repair_timing
proc repair_timing {args} {
  estimate_parasitics -placement
  global_route -start_incremental -use_cugr -allow_congestion
  tool_repair_timing {*}$args -skip_buffer_removal -skip_buffering
  detailed_placement
  global_route -end_incremental -use_cugr -allow_congestion
  estimate_parasitics -global_routing
}
