# Floorplan: scan flops, outline, macros, pins, tracks and rows

source flow/load.tcl
source flow/scan.tcl

read_views
read_timing_views
read_verilog $build/synth.v
link_design $design
read_constraints func
source $platform/setRC.tcl

# Synthesis buffers
remove_buffers

# Scan flops
# The outline is sized with the scan flops in, so they replace the plain flops first.
set scan_flops [replace_scan_flops]

# Cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
utl::info FLW 110 [format "Cells %d (%.0f um2, %d scan flops), macros %.0f um2." \
  $cell_count $cell_area $scan_flops $macro_area]

# Routing tracks, made once the outline exists
# The platform's tracks miss the cells' pin grid. These follow the site width (0.48) and a ninth of the row (0.42),
# and the core origin sits on both.
proc make_cell_grid_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Outline, macros and pins
source flow/${level}_floorplan.tcl

# Rows under macros and their halos
# IHP has no tap or end cells, so cutting the rows is the whole of this step.
cut_rows -halo_width_x $row_cut_x -halo_width_y $row_cut_y

# Report
set core [$block getCoreArea]
utl::info FLW 111 [format "Die %.2f x %.2f um, core %.2f x %.2f um." \
  [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

write_checkpoint floorplan
