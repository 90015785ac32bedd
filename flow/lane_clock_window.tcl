# Lane: the earliest and latest late arrival of clk_core at the partition's registers, from its clk_core pin, on the
# routed partition at the slow corner. The top's ECO round centres the partitions' registers on its own with them
# (flow/top_eco.tcl).
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint final slow
read_spef $build/final.slow.spef
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  utl::error FLW 275 "No clk_core register in the partition."
}
set arrivals [lsort -real $arrivals]
set stream [open $build/clock_window.txt w]
puts $stream [format "%.4f %.4f" [lindex $arrivals 0] [lindex $arrivals end]]
close $stream
utl::info FLW 276 [format "clk_core at %d registers from %.3f to %.3f ns after the pin (late, slow corner)." \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
