# Routing settings shared by global routing, routing and finish

# Plain fill cells only. The decap cells can break Metal1 spacing on this kit.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Layers and capacity
# Reserving most of Metal2 and half of Metal3 for pin access halves the detailed routing time on IHP. The top's
# strip runs east to west and two thirds of its wire lies on the horizontal layers, so the top reserves only 30% of
# Metal3.
proc set_routing_capacity {} {
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 [expr {$::level eq "top" ? 0.30 : 0.50}]
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# Legalization of repaired cells and rerouting of the nets they touch
# Every call of the router sets its options afresh, so the incremental ones repeat them.
proc legalize_and_reroute {} {
  global_route -start_incremental -use_cugr -allow_congestion
  detailed_placement
  global_route -end_incremental -use_cugr -allow_congestion
  estimate_parasitics -global_routing
}

# Electrical, setup and, on a built tree, hold repair on global-route parasitics, each followed by legalization
# and an incremental route
proc repair_global_route {hold} {
  repair_design
  legalize_and_reroute
  # The margin covers part of the difference between global-route and extracted parasitics.
  repair_timing -setup -setup_margin 0.10
  legalize_and_reroute
  # Setup repair can undo hold repair, so hold comes last.
  if {$hold} {
    repair_timing -hold -hold_margin 0.03
    legalize_and_reroute
  }
}
