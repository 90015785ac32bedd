# Top: every net whose guides miss a pin is routed again after each global route (flow/top_tree_groute.tcl,
# flow/top_route.tcl)
#
# CUGR leaves some pins outside every guide of their net, which the routing stage mends once before its repair
# (route_uncovered_pins, flow/route.tcl). When the resizer undoes a move it restores the nets' routes from their
# guides, and a net whose guides miss a pin comes back without it (GRT-0304); the next repair that builds that
# net's tree from its global route stops with RSZ-0074 ("Failed to build tree from global routes"). Here that
# procedure runs after every full global route and after the end of every incremental one, so that each net's
# guides cover its pins before the resizer reads them. A restore can still come back short of a pin, as the
# stage's log shows with GRT-0304. The procedure is taken from flow/route.tcl, so that it stands in one place.
if {[info procs route_uncovered_pins] eq ""} {
  set file [open flow/route.tcl]
  set text [read $file]
  close $file
  if {![regexp {\nproc route_uncovered_pins \{\} \{\n.*?\n\}\n} $text definition]} {
    utl::error FLW 277 "flow/route.tcl defines no route_uncovered_pins."
  }
  eval $definition
}

rename global_route tool_global_route
set ::covering_guides 0
proc global_route {args} {
  tool_global_route {*}$args
  if {$::covering_guides || "-start_incremental" in $args} {
    return
  }
  set ::covering_guides 1
  route_uncovered_pins
  set ::covering_guides 0
}
