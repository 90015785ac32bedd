# Routing: global, antennas, fill and detailed, then timing on extracted parasitics

source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ROUTE_START)

# Layers and capacity
# TopMetal1 holds only the supply straps, so signals end on Metal5.
set_routing_capacity

# Global routing
pin_access
global_route -allow_congestion -use_cugr -verbose
estimate_parasitics -global_routing
report_clock_slack "global route"
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/route_groute_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build/route_groute_timing.rpt

# Timing repair on routed clock nets
# The routed clock wires cross the lane's macro band with detours that the tree's estimate did not see, so hold is
# repaired again at both corners. Every call of the router sets its options afresh, so the incremental ones
# repeat them. On the top the repair is left to the finish stage, on extracted parasitics: rebuffering from the
# global routes stopped there with RSZ-0074 (a route that reached one of a net's two pins), CUGR's incremental
# route then crashed as the legalizer moved cells (grt::GlobalRouter::addDirtyNet), and a second global route in
# the session lost the guides of new nets (GRT-0076).
if {$::env(ROUTE_REPAIR) eq "global_routing"} {
  repair_timing -setup -setup_margin 0.05 -hold -hold_margin 0.03
  global_route -start_incremental -use_cugr -allow_congestion
  detailed_placement
  global_route -end_incremental -use_cugr -allow_congestion
  estimate_parasitics -global_routing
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
# The top's global route still overflows in a few gcells under the north macros, and each round of its detailed
# routing takes about 15 minutes (91,687 violations after the first, 24,925 after the second), so the level sets
# its number of rounds, and of the antenna rounds after it.
detailed_route -output_drc $build/route_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)

# Antennas left by the router
repair_routed_antennas $build/route_drc.rpt

report_wire_length -detailed_route -summary
report_design_area

# The database is written before extraction, which drops the router's patches.
write_checkpoint route

# Timing on extracted parasitics
extract_and_report route "extracted"
