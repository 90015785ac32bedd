# Top: outline, partitions, macros, keep-out and pins

set site_width 0.48
set row_height 3.78
set margin_x 9.60
set margin_y 7.56
set macro_halo 10.0

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Partitions
set lanes [instances_of dptrg_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 140 "Expected four partitions, found [llength $lanes]."
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set lane_margin [snap 20.0 $site_width]
set lane_channel [expr {floor(30.0 / $site_width) * $site_width}]

# Phases of the partition's TopMetal1 supply pins
# The centres of the partition's TopMetal1 pins, in um from its west edge, unmirrored and mirrored about the vertical
# axis, modulo the pins' spacing
source flow/top_partition_pins.tcl
set strap_step $partition_strap_step
proc pin_phases {inst step} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set phases {}
  foreach box [master_supply_pins [$inst getMaster]] {
    lassign $box x0 y0 x1 y1
    set x [expr {([ord::dbu_to_microns $x0] + [ord::dbu_to_microns $x1]) / 2.0}]
    lappend phases [expr {fmod($x, $step)}] [expr {fmod($width - $x, $step)}]
  }
  return $phases
}
set phases [pin_phases [lindex $lanes 0] $strap_step]
if {[llength $phases] == 0} {
  utl::error FLW 147 "The partition has no TopMetal1 supply pins."
}
lassign [lrange $phases 0 1] phase_unmirrored phase_mirrored
foreach {unmirrored mirrored} $phases {
  if {abs($unmirrored - $phase_unmirrored) > 0.01 || abs($mirrored - $phase_mirrored) > 0.01} {
    utl::error FLW 270 "The partition's TopMetal1 pins are not evenly spaced at $strap_step um."
  }
}

# Outline
# The outline is frozen with the RTL at 3,437.76 x 1,394.82 um and stays as chip integration has it. Its width is a
# row of release 1.0's partitions, 29.76 um apart with 20 um margins, and the partitions stand closer now (below).
# The top's own utilization follows from the netlist, is reported here and is held to its range by the floorplan
# check. Ties, port buffers and repair add about 14% to the synthesized cell area once placed.
set core_rows 365
set placement_growth 1.14
set keepout 180.0
set top_macro_area [expr {$macro_area - 4 * $lane_width * $lane_height}]
set excluded_area [expr {4 * $lane_width * $lane_height + 3 * $lane_channel * $lane_height + $keepout * $keepout}]
set core_width [snap [expr {2 * $lane_margin + 4 * $lane_width + 3 * $lane_channel}] $site_width]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_grid_tracks
set free_area [expr {$core_width * $core_height - $excluded_area}]
utl::info FLW 141 [format "Top core %.2f x %.2f um (%.2f:1), utilization %.1f%% of %.0f um2, %.1f%% once placed." \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $top_macro_area) / $free_area}] $free_area \
  [expr {100.0 * ($placement_growth * $cell_area + $top_macro_area) / $free_area}]]

# Partition row
# Along the south edge, lanes 2 and 3 mirrored about the vertical axis, so that every read port faces the centre.
# The top's TopMetal1 straps stand every 18.9 um, as the partition's pins do, and run over the partitions midway
# between their pins. Partitions 852 um apart put the pins of each at another phase (9.9, 11.4, 3.3 and 4.8 um
# modulo 18.9 um by their west edges in run release-1.0), and the grid generator dropped the straps that came too
# close to lane 2's pins. Within each pair the partitions stand a whole number of strap spacings apart on the site
# grid (850.56 um, 45 spacings and 0.06 um), and the centre channel, within 30 um, puts the mirrored pair nearest
# the unmirrored pair's phase. The row is centred in release 1.0's core.
set pair_pitch [expr {round(round(($lane_width + 30.0) / $strap_step) * $strap_step / $site_width) * $site_width}]
# Smallest arc modulo the spacing that holds every phase
proc phase_spread {phases step} {
  set sorted [lsort -real [lmap phase $phases {expr {fmod($phase, $step)}}]]
  set count [llength $sorted]
  set spread $step
  foreach first $sorted index [lsearch -all $sorted *] {
    set last [lindex $sorted [expr {($index + $count - 1) % $count}]]
    set spread [expr {min($spread, fmod($last - $first + $step, $step))}]
  }
  return $spread
}
proc row_positions {x pitch width channel} {
  return [list $x [expr {$x + $pitch}] [expr {$x + $pitch + $width + $channel}] \
    [expr {$x + 2 * $pitch + $width + $channel}]]
}
set best ""
for {set sites 1} {$sites * $site_width <= 30.0} {incr sites} {
  set channel [expr {$sites * $site_width}]
  lassign [row_positions 0.0 $pair_pitch $lane_width $channel] x0 x1 x2 x3
  set spread [phase_spread [list [expr {$x0 + $phase_unmirrored}] [expr {$x1 + $phase_unmirrored}] \
    [expr {$x2 + $phase_mirrored}] [expr {$x3 + $phase_mirrored}]] $strap_step]
  if {$best eq "" || $spread < [lindex $best 1] - 1e-6 || ($spread < [lindex $best 1] + 1e-6 && $channel > [lindex $best 0])} {
    set best [list $channel $spread]
  }
}
lassign $best centre_channel phase_spread
set row_width [expr {2 * $pair_pitch + 2 * $lane_width + $centre_channel}]
set row_x [expr {$margin_x + floor(($core_width - $row_width) / 2.0 / $site_width + 1e-9) * $site_width}]
set core_north [expr {$margin_y + $core_height}]
set core_east [expr {$margin_x + $core_width}]
set lane_y [expr {$margin_y + [snap $lane_margin $row_height]}]
set lane_x [row_positions $row_x $pair_pitch $lane_width $centre_channel]
foreach inst $lanes orient {R0 R0 MY MY} x $lane_x {
  place_fixed $inst $x $lane_y $orient
}
utl::info FLW 149 [format "Partitions at x = %s um: pitch %.2f um within each pair, centre channel %.2f um, pin phases %.2f um apart." \
  [join [lmap x $lane_x {format %.2f $x}] ", "] $pair_pitch $centre_channel $phase_spread]

# Margins round the partition row
# The 20 um margins south, west and east of the partitions carry the lane buses' port buffers and the clk_lane
# tree. Global placement used them as spare room: in run top-placed-third it left 314 of the strip's gates there,
# up to 1 mm from their drivers, and the worst setup paths ran down to the south margin and back. Soft blockages
# keep global placement out, while legalization may still put port, tree and repair buffers there.
set lane_top [expr {$lane_y + $lane_height}]
set lane_east [expr {$row_x + $row_width}]
foreach {x0 y0 x1 y1} [list \
  $margin_x $margin_y $core_east $lane_y \
  $margin_x $lane_y $row_x $lane_top \
  $lane_east $lane_y $core_east $lane_top] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Macros along the north edge
# The capture halves stand together at the north-west corner, the low one west, and the AUX log at the north-east
# beside the keep-out's halo, all facing south. The merge, the register file's stage registers and the sequencer
# gather east of the die centre, and their nets filled every layer under the high capture macro's pin edge (run
# top-trial-new-lane), so the region between the high capture half and the AUX log keeps the full strip height.
# On the same partition views, global-route overflow fell from 2,407 to 992 before the trees and from 6,088 to
# 2,851 after them (runs top-trial-new-lane and top-trial-floorplan).
set centre [expr {$die_width / 2}]
set aux [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
lassign [master_size $aux] aux_width aux_height
set north_y [expr {$core_north - $aux_height}]
set capture [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set capture_names [lmap inst $capture {$inst getName}]
set capture_low [lindex $capture [lsearch -glob $capture_names *_lo*]]
set capture_high [lindex $capture [lsearch -not -glob $capture_names *_lo*]]
if {[llength $capture] != 2 || $capture_low eq "" || $capture_high eq ""} {
  utl::error FLW 144 "Expected the low and high capture macros."
}
lassign [master_size $capture_low] capture_width capture_height
if {$capture_height != $aux_height} {
  utl::error FLW 146 "The north macros differ in height."
}
set low_x $margin_x
set high_x [snap [expr {$low_x + $capture_width + 2 * $macro_halo}] $site_width]
set aux_x [expr {floor(($die_width - $keepout - 2 * $macro_halo - $aux_width) / $site_width) * $site_width}]
place_fixed $capture_low $low_x $north_y R0
place_fixed $capture_high $high_x $north_y R0
place_fixed $aux $aux_x $north_y R0

# Pin escape under the north macros
# Their pins all lie on the south edge, and the first global routes overflowed just under the high capture macro,
# where the placer had packed the capture and strip logic up to the halo. A soft blockage under each north macro
# keeps global placement out of that band; legalization may still use it. At 30 um it took the overflow from 7,194
# to 3,858 on the first floorplan, and 60 um gave 5,125. With the capture halves west and the registers of the
# macros' read data at their pins, 15 um gave 825 and 2,240 before and after the trees, against 1,114 and 2,708 at
# 30 um (run top-trial-tree-groute).
set escape_depth 15.0
foreach inst [list $aux $capture_low $capture_high] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu [expr {$macro_halo + $escape_depth}]]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $macro_halo]}] [$box yMin]]
  $blockage setSoft
}

utl::info FLW 142 [format "Centre region %.0f um wide, from %.0f to %.0f um." \
  [expr {$aux_x - $high_x - $capture_width}] [expr {$high_x + $capture_width}] $aux_x]

# Keep-out for the process monitor
# No cells and no signal routing in the 180 um square at the die's north-east corner. Only TopMetal2 of the grid
# crosses it.
set keep_x [expr {$die_width - $keepout}]
set keep_y [expr {$die_height - $keepout}]
odb::dbBlockage_create $block [ord::microns_to_dbu $keep_x] [ord::microns_to_dbu $keep_y] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [ord::microns_to_dbu $keep_x] [ord::microns_to_dbu $keep_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Rows are cut back to the keep-out's west edge, so that neither cells nor rails enter it.
set keep_x_dbu [ord::microns_to_dbu $keep_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keep_x_dbu && [$box yMax] > [ord::microns_to_dbu $keep_y]} {
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($keep_x_dbu - $x) / [$site getWidth]}] \
      [$site getWidth]
  }
}

# Rows
# The partition channels hold no cells, so the horizontal halo spans them.
set row_cut_x $lane_channel
set row_cut_y $macro_halo

# Pins
proc bus_ports {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || ([regexp {^(.*)\[[0-9]+\]$} $name -> stem] && $stem eq $base)} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Host streams, trigger records, AUX, resets and test on the west edge, from the north down
# They sit only beside the strip, between the partition row and the low capture macro's halo. Beside lane 0 and the
# macro their wires would have only the die margin to reach the strip, which overflowed. Pins alternate between
# Metal3 and Metal5 to halve their density on each layer.
set west_pins {}
foreach base {host_in_data host_in_valid host_in_ready host_out_data host_out_valid host_out_ready
    trig_data trig_valid trig_ready aux_in rst_core_n rst_lane_n scan_en scan_mode scan_in scan_out} {
  lappend west_pins {*}[bus_ports $base]
}
set west_top [expr {$north_y - $macro_halo}]
set west_bottom [expr {$lane_y + $lane_height + $macro_halo}]
set west_step [expr {floor(($west_top - $west_bottom) / [llength $west_pins] / 0.42) * 0.42}]
if {$west_step < 0.84} {
  utl::error FLW 145 [format "West edge of the strip too short for %d pins." [llength $west_pins]]
}
set y [expr {floor(($west_top - $west_step / 2) / 0.42) * 0.42}]
set layer Metal3
foreach name $west_pins {
  place_pin -pin_name $name -layer $layer -location [list 0.5 $y] -pin_size {1.00 0.30} -force_to_die_boundary
  set y [expr {$y - $west_step}]
  set layer [expr {$layer eq "Metal3" ? "Metal5" : "Metal3"}]
}

# Clocks: clk_core at the north centre, the clock root, and clk_lane in the centre channel of the south edge
set centre_track [expr {round($centre / $site_width) * $site_width}]
place_pin -pin_name clk_core -layer Metal4 -location [list $centre_track [expr {$die_height - 0.5}]] \
  -pin_size {0.30 1.00} -force_to_die_boundary
place_pin -pin_name clk_lane -layer Metal4 -location [list $centre_track 0.5] -pin_size {0.30 1.00} \
  -force_to_die_boundary

# Lane buses on the south edge, each pin under its partition pin
set south_pins 0
foreach inst $lanes index {0 1 2 3} {
  foreach base {sym valid} {
    foreach name [bus_ports lane${index}_$base] {
      set pin [string map [list lane${index}_ lane_] $name]
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      place_pin -pin_name $name -layer Metal4 -location [list [ord::dbu_to_microns $x] 0.5] -pin_size {0.30 1.00} \
        -force_to_die_boundary
      incr south_pins
    }
  }
}

set placed [expr {[llength $west_pins] + 2 + $south_pins}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 143 "Placed $placed of $ports pins."
}
