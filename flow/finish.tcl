# Repair on extracted parasitics, then the final views: database, DEF, netlist and parasitics

source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_checkpoint route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.$corner.spef
}
report_clock_slack "routed"

set_routing_capacity

# Pins and places of each routed net, to find the nets that a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repair
# Some nets detour far beyond their global route, so slew and timing are repaired once more on the extracted
# parasitics. The nets whose pins changed, moved or were resized lose their wires and are routed again. CUGR
# routes the whole design globally once the repair is legalized, since its incremental route crashed on the top
# as the legalizer moved cells, and FastRoute's guides cross the SRAMs on Metal5, where the detailed router left
# shorts to the grid; nets that keep their wires are not routed again in detail. CUGR routes only to pin access
# points, and without them for the moved and new cells it left a net unrouted (GRT-0076), so they are computed
# again first.
if {$::env(FINISH_REPAIR) eq "extracted"} {
  set before [net_signatures]
  remove_fillers
  # The parasitics are scaled as sign-off's, so the margins cover only the nets that the repair routes again. With
  # 10% and 0.10 ns the rerouted nets of a lane took four drivers to 327 fF and the worst path to -0.130 ns, and with
  # 20% and 0.25 ns two drivers to 319 fF and the worst path to +0.071 ns (run lane-trial-band).
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.25 -hold -hold_margin 0.03
  # Setup repair can undo hold repair in the same call, which left -0.035 ns at sign-off on the lane.
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
      incr touched
    }
  }
  utl::info FLW 170 "Repair touched $touched routed nets."
  pin_access
  global_route -use_cugr -allow_congestion

  # Fill and detailed routing of the touched nets
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/finish_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)

  # Antennas of the rerouted nets
  repair_routed_antennas $build/finish_drc.rpt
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
