# Placement: global, scan stitching, repair and detailed

source flow/load.tcl
source flow/scan.tcl
load_checkpoint pdn

set_routing_layers -signal Metal2-$::env(TOP_ROUTING_LAYER) -clock Metal2-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-$::env(TOP_ROUTING_LAYER) 0.30

# Constants
# Synthesis leaves one tie cell of each kind, so every load gets its own.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Port buffers
# The scan enable reaches every flop, and the port buffers and electrical repair skip a net under case analysis.
# Its case analysis is lifted until the electrical repair after scan stitching has built its buffer tree within
# the fanout and slew limits.
unset_case_analysis [get_ports scan_en]
buffer_ports

# Global placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# Scan chains
set chains [stitch_scan_chains $::env(SCAN_CHAINS) 550 18.9]
set report [open $build/scan_chains.txt w]
puts $report [join $chains "\n"]
close $report

# Electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
detailed_placement

# Timing repair
# Repair is slow on global-route parasitics, so most of it is done here on placement parasitics, with a margin for
# the longer routed wires.
repair_timing -setup -setup_margin 0.15
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added since the grid
global_connect

# Constraint coverage
# An endpoint that no constraint reaches stops the flow.
utl::teeStringBegin
check_setup -verbose
set unconstrained [utl::teeStringEnd]
if {[regexp {Warning: [^\n]*} $unconstrained warning]} {
  utl::error FLW 130 "check_setup: $warning"
}

# Reports
set timing $build/place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 >> $timing
report_tns -max
report_design_area
report_clock_slack placed

write_checkpoint place
