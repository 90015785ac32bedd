# Layout picture of a level at one stage (IMAGE_STAGE: place or final)

source flow/load.tcl
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Signal" visible [expr {$stage eq "final" ? "true" : "false"}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The offscreen window has no useful size, so the picture names its area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 [file normalize $build/$stage.png]
