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

# Outline
# The width is the row of partitions with 20 um margins. The height gives the top's own cells and macros 54% of
# the core less the partitions, their channels and the keep-out, as placed. Ties, port buffers and repair added 14%
# to the synthesized cell area in the first placements of the top, so the strip is sized for that area.
set utilization 0.54
set placement_growth 1.14
set keepout 180.0
# Release 1.1 keeps release 1.0's outline, which chip integration has, and draws the partitions at 1:1.4. Its row
# is then narrower than the top, and the channels follow the supply strap pitch (below).
if {$floorplan eq "1.1"} {
  set pitch_grid [expr {151.2}]
  set lane_pitch [expr {ceil(($lane_width + 15.0) / $pitch_grid) * $pitch_grid}]
  set lane_channel [expr {$lane_pitch - $lane_width}]
}
set top_macro_area [expr {$macro_area - 4 * $lane_width * $lane_height}]
set excluded_area [expr {4 * $lane_width * $lane_height + 3 * $lane_channel * $lane_height + $keepout * $keepout}]
if {$floorplan eq "1.0"} {
  set core_width [snap [expr {2 * $lane_margin + 4 * $lane_width + 3 * $lane_channel}] $site_width]
  set core_area [expr {($placement_growth * $cell_area + $top_macro_area) / $utilization + $excluded_area}]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
} else {
  set core_width 3418.56
  set core_height 1379.70
}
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
set core_north [expr {$margin_y + $core_height}]
set core_east [expr {$margin_x + $core_width}]
set lane_y [expr {$margin_y + [snap $lane_margin $row_height]}]
if {$floorplan eq "1.0"} {
  set row_x [expr {$margin_x + $lane_margin}]
} else {
  # Release 1.1's row ends at the east margin and leaves a column at the west end. The top's TopMetal1 straps stand
  # every 18.9 um, ground and supply in turn (flow/top_pdn.tcl), and the partition's supply pins too, in a pattern
  # that mirroring leaves in place. A partition pitch that is a multiple of 18.9 um and of the 0.48 um site, 756 um
  # with 21.12 um channels, gives every partition the same straps, and the row starts where they fall midway
  # between its pins. pdngen drops a top strap within about 3.2 um of a partition's pin (run
  # top-trial-strap-offset).
  set top_strap_x [expr {$margin_x + 9.45}]
  set lane_strap_x ""
  foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          if {[[$box getTechLayer] getName] eq "TopMetal1" && ($lane_strap_x eq "" || $x < $lane_strap_x)} {
            set lane_strap_x $x
          }
        }
      }
    }
  }
  set row_x [expr {floor(($core_east - $lane_margin - 3 * $lane_pitch - $lane_width) / $site_width) * $site_width}]
  while {abs(fmod($row_x + $lane_strap_x - $top_strap_x, 18.9) - 9.45) > 0.3} {
    set row_x [expr {$row_x - $site_width}]
  }
  utl::info FLW 147 [format "Partition row from x %.2f um, pitch %.2f um, channels %.2f um." $row_x $lane_pitch \
    $lane_channel]
}
foreach inst $lanes orient {R0 R0 MY MY} index {0 1 2 3} {
  set x [expr {$row_x + $index * ($lane_width + $lane_channel)}]
  place_fixed $inst $x $lane_y $orient
}

# Margins round the partition row
# The 20 um margins south, west and east of the partitions carry the lane buses' port buffers and the clk_lane
# tree. Global placement used them as spare room: in run top-placed-third it left 314 of the strip's gates there,
# up to 1 mm from their drivers, and the worst setup paths ran down to the south margin and back. Soft blockages
# keep global placement out, while legalization may still put port, tree and repair buffers there.
set lane_top [expr {$lane_y + $lane_height}]
set lane_east [expr {$row_x + 4 * $lane_width + 3 * $lane_channel}]
if {$floorplan eq "1.0"} {
  set margins [list $margin_x $margin_y $core_east $lane_y $margin_x $lane_y $row_x $lane_top]
} else {
  set margins [list $row_x $margin_y $core_east $lane_y]
}
foreach {x0 y0 x1 y1} [list {*}$margins $lane_east $lane_y $core_east $lane_top] {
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
set aux_x [expr {floor(($die_width - $keepout - 2 * $macro_halo - $aux_width) / $site_width) * $site_width}]
place_fixed $aux $aux_x $north_y R0
if {$floorplan eq "1.0"} {
  set low_x $margin_x
  set high_x [snap [expr {$low_x + $capture_width + 2 * $macro_halo}] $site_width]
  place_fixed $capture_low $low_x $north_y R0
  place_fixed $capture_high $high_x $north_y R0
} else {
  # Capture macros in the west column
  # Release 1.1 turns the capture halves by 90 degrees into the column west of the row, the low half against the
  # west margin facing east and the high half against the column's east side facing west, so that both pin edges
  # face the capture logic between them. They stand at the top of the column, nearest the clock root.
  # Turned, their VDD pins reach 38.825 um in from the pin edge on Metal4. Each macro gets TopMetal1 straps of its
  # own a quarter pitch from the core grid's (flow/top_pdn.tcl), ground and supply in turn every 9.45 um, which its
  # outline clips. Each macro is moved by less than 18.9 um to where two VDD straps cross every VDD pin with 0.5 um
  # to spare and no strap is cut by its edge.
  set ground_x [expr {$margin_x + 9.45 + 4.725}]
  proc strap_fit {x width pin_west pin_east} {
    set pins 0
    set strap [expr {$::ground_x + ceil(($x - 1.1 - $::ground_x) / 9.45) * 9.45}]
    while {$strap < $x + $width + 1.1} {
      if {$strap - 1.1 < $x || $strap + 1.1 > $x + $width} {
        return 0
      }
      set power [expr {round(($strap - $::ground_x) / 9.45) % 2 == 1}]
      if {$power && $strap - 1.6 >= $pin_west && $strap + 1.6 <= $pin_east} {
        incr pins
      }
      set strap [expr {$strap + 9.45}]
    }
    return [expr {$pins >= 2}]
  }
  proc fitted_x {x width reach facing direction} {
    for {set step 0} {$step < 3780} {incr step} {
      set candidate [expr {$x + $direction * $step * 0.005}]
      if {$facing eq "east"} {
        set fits [strap_fit $candidate $width [expr {$candidate + $width - $reach}] [expr {$candidate + $width}]]
      } else {
        set fits [strap_fit $candidate $width $candidate [expr {$candidate + $reach}]]
      }
      if {$fits} {
        return [expr {round($candidate * 200) / 200.0}]
      }
    }
    utl::error FLW 149 "No position of a capture macro near x $x um fits the supply straps."
  }
  set pin_reach 38.825
  set capture_y [expr {$margin_y + floor(($lane_top - $margin_y - $capture_width) / $row_height) * $row_height}]
  set low_x [fitted_x $margin_x $capture_height $pin_reach east 1]
  set high_x [fitted_x [expr {$row_x - $lane_channel - $capture_height}] $capture_height $pin_reach west -1]
  place_fixed $capture_low $low_x $capture_y R90
  place_fixed $capture_high $high_x $capture_y R270
  utl::info FLW 148 [format "Capture macros at x %.3f and %.3f um from y %.2f um, %.1f um apart." $low_x $high_x \
    $capture_y [expr {$high_x - $low_x - $capture_height}]]
}

# Pin escape under the north macros
# Their pins all lie on the south edge, and the first global routes overflowed just under the high capture macro,
# where the placer had packed the capture and strip logic up to the halo. A soft blockage under each north macro
# keeps global placement out of that band; legalization may still use it. At 30 um it took the overflow from 7,194
# to 3,858 on the first floorplan, and 60 um gave 5,125. With the capture halves west and the registers of the
# macros' read data at their pins, 15 um gave 825 and 2,240 before and after the trees, against 1,114 and 2,708 at
# 30 um (run top-trial-tree-groute).
set escape_depth 15.0
set north_macros [expr {$floorplan eq "1.0" ? [list $aux $capture_low $capture_high] : [list $aux]}]
foreach inst $north_macros {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu [expr {$macro_halo + $escape_depth}]]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $macro_halo]}] [$box yMin]]
  $blockage setSoft
}

if {$floorplan eq "1.0"} {
  utl::info FLW 142 [format "Centre region %.0f um wide, from %.0f to %.0f um." \
    [expr {$aux_x - $high_x - $capture_width}] [expr {$high_x + $capture_width}] $aux_x]
}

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
proc cut_rows_east_of {x_um y0_um y1_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $x_um]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $limit && [$box yMax] > [ord::microns_to_dbu $y0_um] && [$box yMin] < [ord::microns_to_dbu $y1_um]} {
      set site [$row getSite]
      set name [$row getName]
      set orient [$row getOrient]
      lassign [$row getOrigin] x y
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($limit - $x) / [$site getWidth]}] \
        [$site getWidth]
    }
  }
}
cut_rows_east_of $keep_x $keep_y $die_height

# In release 1.1 the rows beside lane 3 and its halo end at its edge: the partitions' row halo leaves a 5.76 um
# sliver of rows at the core's east edge that no supply strap reaches, which pdngen cannot repair (PDN-0179).
if {$floorplan eq "1.1"} {
  cut_rows_east_of $lane_east [expr {$lane_y - $macro_halo}] [expr {$lane_top + $macro_halo}]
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
set west_top [expr {($floorplan eq "1.0" ? $north_y : $core_north) - $macro_halo}]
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

# Clocks: clk_core at the north centre, the clock root, and clk_lane in the row's centre channel on the south edge
set centre_track [expr {round($centre / $site_width) * $site_width}]
set channel_track [expr {round(($row_x + 2 * $lane_width + 1.5 * $lane_channel) / $site_width) * $site_width}]
place_pin -pin_name clk_core -layer Metal4 -location [list $centre_track [expr {$die_height - 0.5}]] \
  -pin_size {0.30 1.00} -force_to_die_boundary
place_pin -pin_name clk_lane -layer Metal4 -location [list $channel_track 0.5] -pin_size {0.30 1.00} \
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
