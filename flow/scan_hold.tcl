# Hold repair in scan shift mode

# The other stages read the functional constraints only. Shift mode holds the scan enables at 1 and opens the
# clock gates, so its short flop-to-flop and port-to-flop paths get their own hold repair on the built tree. The
# margin covers the routed clock wires, which the placement estimate does not see.
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint cts {slow fast} shift
report_clock_slack "shift, before repair"

repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
global_connect

report_tns -min
report_clock_slack "shift, after repair"

write_checkpoint scan_hold
