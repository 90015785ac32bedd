# Global routing with timing repair, before the clock trees or after them

source flow/load.tcl
source flow/routing.tcl
set stage [expr {[info exists ::env(GROUTE_STAGE)] ? $::env(GROUTE_STAGE) : "groute"}]
if {$stage eq "tree_groute"} {
  set ::clock_tree_built 1
  load_checkpoint scan_hold
} else {
  load_checkpoint place
}

# Layers and capacity
set_routing_capacity

# Routing
pin_access
# CUGR takes the detours through the west channel that FastRoute leaves as overflow over the macros.
global_route -allow_congestion -use_cugr -verbose

# Congestion map
# The router's usage is held only in this session, so the picture is taken here when the stage runs in the GUI,
# before repair and the incremental routes change it.
if {[gui::enabled]} {
  gui::set_heatmap Routing GridX 10
  gui::set_heatmap Routing GridY 10
  gui::dump_heatmap Routing $build/${stage}_congestion.csv
  report_hot_gcells $build/${stage}_congestion.csv
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 \
    [file normalize $build/${stage}_congestion.png]
}

# Timing before repair
estimate_parasitics -global_routing
report_clock_slack "before repair"

# Repair: electrical, setup, and hold on the built tree (flow/routing.tcl)
repair_global_route [expr {$stage eq "tree_groute"}]

# Supplies of the cells added by repair
global_connect

# Reports
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/${stage}_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 >> $build/${stage}_timing.rpt
report_worst_slack -max
report_tns -max
report_design_area
report_clock_slack "after repair"
report_wire_length -global_route -summary

write_checkpoint $stage
