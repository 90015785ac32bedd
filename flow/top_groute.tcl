# Top: the global-routing stages of flow/groute.tcl, with repair on placement estimates where a net's global route
# cannot be read
#
# The resizer builds each net's tree from its global route. On the repaired RTL's top (run rtl-repairs-layout, a
# placement trial and the run itself) the incremental route after an electrical repair could not restore some nets'
# segments from their guides (GRT-0304), and the setup repair after it stopped the stage with RSZ-0074 ("Failed to
# build tree from global routes ... found route to 2 pins, expected 3"). A full global route in the same session
# did not serve: it kept the routes it had and overflowed 80,610 times, and then stopped on a tree net without
# guides (GRT-0076). Here a repair that stops with RSZ-0074 runs once more on placement estimates; the incremental
# route after it (legalize_and_reroute, flow/routing.tcl) returns the stage to global-route estimates. Any other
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
    utl::warn FLW 272 "COMMAND $args stopped on a net without a complete global route ($message); it runs once\
      more on placement estimates."
    estimate_parasitics -placement
    tool_COMMAND {*}$args
  }]
}

source flow/groute.tcl
