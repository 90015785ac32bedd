# Repair on extracted parasitics, then the final views: database, DEF, netlist and parasitics

source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
source flow/eco_place.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_checkpoint route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.$corner.spef
}
report_clock_slack "routed"

set_routing_capacity

# Repair
# Some nets detour far beyond their global route, so slew and timing are repaired once more on the extracted
# parasitics, and the nets that the repair touched are routed again.
if {$::env(FINISH_REPAIR) eq "extracted"} {
  set before [net_signatures]
  remove_fillers
  set places [cell_places]
  start_repair_route
  # The parasitics are scaled as sign-off's, so the margins cover only the nets that the repair routes again. With
  # 10% and 0.10 ns the rerouted nets of a lane took four drivers to 327 fF and the worst path to -0.130 ns, and with
  # 20% and 0.25 ns two drivers to 319 fF and the worst path to +0.071 ns (run lane-trial-band).
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.25 -hold -hold_margin 0.03
  # Setup repair can undo hold repair in the same call, which left -0.035 ns at sign-off on the lane.
  repair_timing -hold -hold_margin 0.05
  legalize_changed $places
  reroute_repaired $before $build/finish_drc.rpt
  report_wire_length -detailed_route -summary
  report_design_area
}

# Views for sign-off and the top
# The database and DEF are written before extraction, which drops the router's patches. Fill cells carry no
# function, so the netlist leaves them out.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Parasitics and reports
extract_and_report final "final"
