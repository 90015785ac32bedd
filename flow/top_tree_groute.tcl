# Top: the global route after the trees (flow/top_groute.tcl, flow/groute.tcl), with every net whose guides miss a
# pin routed again after each global route
#
# CUGR leaves some pins outside every guide of their net, which the routing stage mends before its repair
# (route_uncovered_pins, flow/route.tcl). When the resizer undoes a move it restores the nets' routes from their
# guides, and a net whose guides miss a pin comes back incomplete (GRT-0304); on the repaired RTL's top the setup
# repair after the trees then stopped with RSZ-0074, and the repeat on placement estimates (flow/top_groute.tcl)
# ended in a crash of the next incremental route (GlobalRouter::addDirtyNet). Here the routing stage's own procedure
# runs after the stage's global route and after the end of each incremental route, so that every guide set covers
# its pins before the resizer reads it. On the tree stage of run rtl-repairs-layout it routed 28,141 nets again after
# the first global route and about 5,500 after each repair; six nets still lost pins on a restore, and the repairs
# ran to their end (-0.033 ns setup, +0.030 ns hold).
set file [open flow/route.tcl]
set text [read $file]
close $file
if {![regexp {\nproc route_uncovered_pins \{\} \{\n.*?\n\}\n} $text definition]} {
  utl::error FLW 277 "flow/route.tcl defines no route_uncovered_pins."
}
eval $definition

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

source flow/top_groute.tcl
