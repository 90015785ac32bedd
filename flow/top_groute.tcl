# Top: the global-routing stages of flow/groute.tcl, with one fresh global route when a repair cannot read a net's
# route
#
# The resizer builds each net's tree from its global route. On a trial placement of the repaired RTL's top (run
# rtl-repairs-layout, placement trials) the incremental route after the tree stage's electrical repair could not
# restore some nets' segments from their guides (GRT-0304), and the setup repair after it stopped the stage with
# RSZ-0074 ("Failed to build tree from global routes ... found route to 2 pins, expected 3"). Here a repair that
# stops with RSZ-0074 is followed by a full global route and new parasitic estimates, and runs once more; any other
# error, or the same one again, still stops the stage.
foreach command {repair_design repair_timing} {
  rename $command tool_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {![catch {tool_COMMAND {*}$args} message]} {
      return
    }
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 272 "COMMAND $args stopped on a net without a complete global route ($message); the design is\
      routed globally again in full and COMMAND runs once more."
    global_route -use_cugr -allow_congestion
    estimate_parasitics -global_routing
    tool_COMMAND {*}$args
  }]
}

source flow/groute.tcl
