# Floorplan and scan checks of a placed level against the plan's targets

source flow/load.tcl
source flow/domains.tcl
read_db $build/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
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

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Area of the cells whose centres lie in a box, in um2
proc cells_in {x0 y0 x1 y1} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  return $area
}

# Box of a macro's master in the placed macro, by the orientation's mapping of master coordinates
proc placed_box {inst x0 y0 x1 y1} {
  set mapping [dict get {R0 {x y} R90 {-y x} R180 {-x -y} R270 {y -x} MY {-x y} MX {x -y} MYR90 {-y -x}
    MXR90 {y x}} [$inst getOrient]]
  set master [$inst getMaster]
  set corners {}
  foreach {px py} [list $x0 $y0 $x1 $y1 0 0 [$master getWidth] [$master getHeight]] {
    set point {}
    foreach axis $mapping {
      set value [expr {[string index $axis end] eq "x" ? $px : $py}]
      lappend point [expr {[string index $axis 0] eq "-" ? -$value : $value}]
    }
    lappend corners $point
  }
  lassign $corners a b m n
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - min([lindex $m 0], [lindex $n 0])}]
  set dy [expr {[$box yMin] - min([lindex $m 1], [lindex $n 1])}]
  return [odb::new_Rect [expr {min([lindex $a 0], [lindex $b 0]) + $dx}] [expr {min([lindex $a 1], [lindex $b 1]) + $dy}] \
    [expr {max([lindex $a 0], [lindex $b 0]) + $dx}] [expr {max([lindex $a 1], [lindex $b 1]) + $dy}]]
}

# Supply pick-up of a turned macro
# Every Metal4 supply pin shape of the macro is crossed over its full width by at least two TopMetal1 straps of its
# net, each joined to it by a via stack.
proc check_supply_pickup {inst} {
  set weak {}
  set shapes 0
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set straps {}
    set vias [dict create via4_5 {} via5_6 {}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] < [$outline xMin] || [$wire xMin] > [$outline xMax] || [$wire yMax] < [$outline yMin]
            || [$wire yMin] > [$outline yMax]} {
          continue
        }
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [[$wire getTechVia] getName] : [[$wire getBlockVia] getName]}]
          set cut [string range $via 0 5]
          if {[dict exists $vias $cut]} {
            dict lappend vias $cut [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set box [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        incr shapes
        set crossings 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 > [$box yMin] || $y1 < [$box yMax]} {
            continue
          }
          set joined 0
          dict for {cut boxes} $vias {
            foreach via $boxes {
              lassign $via vx0 vy0 vx1 vy1
              if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < [$box yMax] && $vy1 > [$box yMin]} {
                incr joined
                break
              }
            }
          }
          if {$joined == 2} {
            incr crossings
          }
        }
        if {$crossings < 2} {
          lappend weak [format "%s at y %.2f (%d)" [[$iterm getMTerm] getName] [um [$box yMin]] $crossings]
        }
      }
    }
  }
  check [expr {$shapes > 0 && [llength $weak] == 0}] \
    "[$inst getName]: $shapes supply pin shapes, [llength $weak] crossed by fewer than two straps with via stacks [lrange $weak 0 2]"
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# Routing layers
# The flow's top layers must be the ones locked in the level's limits.
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer = "([^"]+)"} $limits -> locked_top
regexp {top_supply_layer = "([^"]+)"} $limits -> locked_supply
check [expr {$::env(TOP_ROUTING_LAYER) eq $locked_top}] \
  "signal routing ends on $::env(TOP_ROUTING_LAYER), locked $locked_top"
set top_level [[$tech findLayer $locked_top] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set layer [pin_layer $bterm]
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins at or below $locked_top ([llength $high_pins] above)"
set supply_levels {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          dict set supply_levels [$layer getRoutingLevel] [$layer getName]
        }
      }
    }
  }
}
set highest_supply [dict get $supply_levels [tcl::mathfunc::max {*}[dict keys $supply_levels]]]
check [expr {$highest_supply eq $locked_supply}] "grid ends on $highest_supply, locked $locked_supply"

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  check [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] fixed inside the core on the manufacturing grid"
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [[$other getMaster] isBlock] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      check 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check [expr {[llength $floating] == 0}] "every supply pin on a supply net ([llength $floating] open)"

# Utilization: cells and macros over the core
# The outline is set at 52% from the synthesized cells with scan flops. Ties, port buffers and repair buffers add a
# few points by the end of placement, so the placed figure may lie up to 60%.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [cell_area $inst]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set cells [expr {$cells + [cell_area $inst]}]
  }
}

if {$level eq "lane"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cells + $macros) / $core_area}]
  check [expr {$utilization >= 0.50 && $utilization <= 0.60}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      [expr {100 * $utilization}] $cells $macros $core_area]

  # Outline: 1:1.4, unless the macros and the 100 um channel set the width
  set srams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  set width_bound [expr {abs([um [$core dx]] - $sram_width - 100.0) < 0.5}]
  check [expr {abs($aspect - 1.4) <= 0.03 || ($aspect < 1.4 && $width_bound)}] \
    [format "aspect 1:%.3f (core %.2f x %.2f um)" $aspect [um [$core dx]] [um [$core dy]]]

  check [expr {[llength $srams] == 2}] "two deskew macros"
  if {$floorplan eq "1.0"} {
    # Deskew macros: back to back against the east edge, the lower facing south and the upper facing north
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] lower upper
    foreach inst [list $lower $upper] {
      check [expr {[[$inst getBBox] xMax] == [$core xMax]}] "[$inst getName] against the east edge"
    }
    check [expr {[$lower getOrient] eq "R0"}] "lower macro [$lower getName] faces south ([$lower getOrient])"
    check [expr {[$upper getOrient] eq "MX"}] "upper macro [$upper getName] faces north ([$upper getOrient])"
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    check [expr {$gap >= 0 && $gap < 10.0}] [format "macros back to back, %.2f um apart" $gap]
    set channel [um [expr {[[$lower getBBox] xMin] - [$core xMin]}]]
    check [expr {$channel >= 100.0}] [format "west channel %.1f um" $channel]
  } else {
    # Deskew macros: turned, side by side at the middle, pin edges facing the logic west and east of them
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] west east
    check [expr {[$west getOrient] eq "R270"}] "west macro [$west getName] faces west ([$west getOrient])"
    check [expr {[$east getOrient] eq "R90"}] "east macro [$east getName] faces east ([$east getOrient])"
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set level_y [expr {[[$west getBBox] yMin] == [[$east getBBox] yMin]}]
    check [expr {$gap >= 0 && $gap < 10.0 && $level_y}] [format "macros side by side, %.2f um apart" $gap]
    set west_room [um [expr {[[$west getBBox] xMin] - [$core xMin]}]]
    set east_room [um [expr {[$core xMax] - [[$east getBBox] xMax]}]]
    check [expr {abs($west_room - $east_room) < 20.0}] \
      [format "pair at the middle, %.1f um of logic west and %.1f um east" $west_room $east_room]
    set south_room [um [expr {[[$west getBBox] yMin] - [$core yMin]}]]
    set north_room [um [expr {[$core yMax] - [[$west getBBox] yMax]}]]
    check [expr {$south_room >= 50.0 && $north_room >= 50.0}] \
      [format "lane logic south (%.1f um) and core logic north (%.1f um) of the macros" $south_room $north_room]

    foreach inst $srams {
      check_supply_pickup $inst
    }
  }

  # Pins: lane bus and clk_lane south, the rest north in the east half
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    if {[string match lane_* $name] || $name eq "clk_lane"} {
      set wanted south
    } else {
      set wanted north
      if {[[$bterm getBBox] xMin] < ([$die xMin] + [$die xMax]) / 2} {
        set edge "north, west half"
      }
    }
    if {$edge ne $wanted} {
      lappend misplaced "$name ($edge)"
    }
  }
  check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
}

if {$level eq "top"} {
  set lanes [instances_of dptrg_lane]
  set lane_master [[lindex $lanes 0] getMaster]
  set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu 180]}] [expr {[$die yMax] - [ord::microns_to_dbu 180]}] \
    [$die xMax] [$die yMax]]
  lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

  # Utilization: the top's own cells and macros over the core less the partitions, their channels and the keep-out
  lassign [lmap value [list [$lane_master getWidth] [$lane_master getHeight]] {um $value}] lane_width lane_height
  set channels [expr {3 * [um [expr {[[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMax]}]]}]
  set excluded [expr {4 * $lane_width * $lane_height + $channels * $lane_height + 180.0 * 180.0}]
  # Release 1.1's row leaves two more strips without rows beside the partitions: the channel between the column and
  # lane 0, as wide as the others, and the strip east of lane 3 to the core's edge.
  if {$floorplan eq "1.1"} {
    set east_strip [um [expr {[$core xMax] - [[[lindex $lanes 3] getBBox] xMax]}]]
    set excluded [expr {$excluded + ($channels / 3 + $east_strip) * $lane_height}]
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $excluded}]
  set top_macros [expr {$macros - 4 * $lane_width * $lane_height}]
  set utilization [expr {($cells + $top_macros) / $free_area}]
  check [expr {$utilization >= 0.52 && $utilization <= 0.62}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2)" \
      [expr {100 * $utilization}] $cells $top_macros $free_area]

  # Outline: 2.4:1, unless the partition row sets the width and the height follows the utilization
  set row_width [expr {[um [expr {[[[lindex $lanes 3] getBBox] xMax] - [[[lindex $lanes 0] getBBox] xMin]}]] + 40.0}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check [expr {abs($aspect - 2.4) <= 0.1 || abs([um [$core dx]] - $row_width) < 1.0}] \
    [format "aspect %.2f:1 (core %.2f x %.2f um)" $aspect [um [$core dx]] [um [$core dy]]]

  # Partitions: a row along the south edge, 30 um apart, lanes 2 and 3 mirrored
  check [expr {[llength $lanes] == 4}] "four partitions"
  set previous ""
  foreach inst $lanes orient {R0 R0 MY MY} {
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient], planned $orient"
    check [expr {[[$inst getBBox] yMin] == [[[lindex $lanes 0] getBBox] yMin]}] "[$inst getName] in the south row"
    if {$previous ne ""} {
      set spacing [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      check [expr {$spacing > 0 && $spacing <= 30.0}] [format "channel before %s %.2f um" [$inst getName] $spacing]
      if {$floorplan eq "1.1"} {
        set pitch [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMin]}]]
        set steps [expr {$pitch / 18.9}]
        check [expr {abs($steps - round($steps)) < 1e-6}] \
          [format "pitch before %s %.2f um, %.3f supply strap pitches" [$inst getName] $pitch $steps]
      }
    }
    set previous $inst
  }

  # Top macros: capture halves together at the north-west corner, the low half west, and the AUX log at the
  # north-east beside the keep-out
  set aux [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
  set capture [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
  check [expr {[llength $aux] == 1 && [llength $capture] == 2}] "one AUX log and two capture macros"
  set aux_box [[lindex $aux 0] getBBox]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  check [expr {[$aux_box xMin] > $centre && $keep_x1 - [$aux_box xMax] < [ord::microns_to_dbu 50] \
    && [$core yMax] - [$aux_box yMax] < [ord::microns_to_dbu 50]}] "AUX log macro at the north-east, beside the keep-out"
  set capture_names [lmap inst $capture {$inst getName}]
  set low [lindex $capture [lsearch -glob $capture_names *_lo*]]
  set high [lindex $capture [lsearch -not -glob $capture_names *_lo*]]
  if {$floorplan eq "1.0"} {
    check [expr {$low ne "" && $high ne "" && [[$low getBBox] xMin] - [$core xMin] < [ord::microns_to_dbu 50] \
      && [[$high getBBox] xMin] > [[$low getBBox] xMax] && [[$high getBBox] xMax] < $centre}] \
      "capture macros together west of the centre, the low half at the north-west corner"
  } else {
    # Capture macros turned in the column west of the row, facing each other, in its upper part
    set row_west [[[lindex $lanes 0] getBBox] xMin]
    set row_top [[[lindex $lanes 0] getBBox] yMax]
    check [expr {$low ne "" && $high ne "" && [[$low getBBox] xMin] - [$core xMin] < [ord::microns_to_dbu 50] \
      && [[$high getBBox] xMin] > [[$low getBBox] xMax] && [[$high getBBox] xMax] < $row_west}] \
      "capture macros in the west column, the low half west"
    check [expr {$low ne "" && [$low getOrient] eq "R90" && [$high getOrient] eq "R270"}] \
      "capture macros face each other (low [$low getOrient], high [$high getOrient])"
    check [expr {$row_top - [[$low getBBox] yMax] < [ord::microns_to_dbu 20] \
      && $row_top - [[$high getBBox] yMax] < [ord::microns_to_dbu 20]}] "capture macros at the top of the column"
    foreach inst [list $low $high] {
      check_supply_pickup $inst
    }
  }

  # Centre region density
  # The merge, parser and sequencer live between the high capture half and the AUX log, over the full strip height,
  # so their density is judged there and not only as the level's average.
  if {$floorplan eq "1.0" && $high ne ""} {
    set region_x0 [[$high getBBox] xMax]
    set region_x1 [$aux_box xMin]
    set region_y0 [[[lindex $lanes 0] getBBox] yMax]
    set region_y1 [$core yMax]
    set region_cells [cells_in $region_x0 $region_y0 $region_x1 $region_y1]
    set region_area [expr {[um [expr {$region_x1 - $region_x0}]] * [um [expr {$region_y1 - $region_y0}]]}]
    set region_density [expr {$region_cells / $region_area}]
    check [expr {$region_density <= 0.70}] \
      [format "centre region density %.1f%% (cells %.0f um2 in %.0f x %.0f um)" [expr {100 * $region_density}] \
        $region_cells [um [expr {$region_x1 - $region_x0}]] [um [expr {$region_y1 - $region_y0}]]]
  }
  # Region densities of release 1.1: the column beside the row, less its macros and their halos, and the strip
  # above the row in its west, middle and east thirds, less the AUX log and the keep-out
  if {$floorplan eq "1.1"} {
    set halo [ord::microns_to_dbu 10.0]
    set strip_y0 [[[lindex $lanes 0] getBBox] yMax]
    set third [expr {[$core dx] / 3}]
    set regions [list column [list [$core xMin] [[[lindex $lanes 0] getBBox] yMin] $row_west $strip_y0] \
      "strip west" [list [$core xMin] $strip_y0 [expr {[$core xMin] + $third}] [$core yMax]] \
      "strip middle" [list [expr {[$core xMin] + $third}] $strip_y0 [expr {[$core xMin] + 2 * $third}] [$core yMax]] \
      "strip east" [list [expr {[$core xMin] + 2 * $third}] $strip_y0 [$core xMax] [$core yMax]]]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      foreach inst [concat $aux $capture] {
        set macro [$inst getBBox]
        set dx [expr {min($x1, [$macro xMax] + $halo) - max($x0, [$macro xMin] - $halo)}]
        set dy [expr {min($y1, [$macro yMax] + $halo) - max($y0, [$macro yMin] - $halo)}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area - double($dx) * $dy}]
        }
      }
      set dx [expr {min($x1, $keep_x2) - max($x0, $keep_x1)}]
      set dy [expr {min($y1, $keep_y2) - max($y0, $keep_y1)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
      set region_cells [cells_in $x0 $y0 $x1 $y1]
      set density [expr {$region_cells / ($area / 1e6)}]
      check [expr {$density <= 0.70}] [format "%s density %.1f%% (cells %.0f um2 in %.0f um2 free)" $name \
        [expr {100 * $density}] $region_cells [expr {$area / 1e6}]]
    }
  }
  set upright [expr {$floorplan eq "1.0" ? [concat $aux $capture] : $aux}]
  foreach inst $upright {
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] faces south ([$inst getOrient])"
  }

  # Keep-out: nothing placed, placement and routing blocked
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x1 && [$box yMax] > $keep_y1} {
      lappend intruders [$inst getName]
    }
  }
  check [expr {[llength $intruders] == 0}] "keep-out free of cells ([llength $intruders] inside)"
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
      set placement_blocked 1
    }
  }
  check $placement_blocked "placement blockage over the keep-out"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked_layers} {
      lappend open_layers $layer
    }
  }
  check [expr {[llength $open_layers] == 0}] "routing blocked over the keep-out up to TopMetal1 (open: $open_layers)"

  # Pins: host, records, resets, AUX and test west, clocks at the centre of the north and south edges, each lane
  # bus south under its partition
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set edge [pin_edge $bterm]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$name eq "clk_lane" && $floorplan eq "1.1"} {
      set wanted south
      if {$x <= [[[lindex $lanes 1] getBBox] xMax] || $x >= [[[lindex $lanes 2] getBBox] xMin]} {
        set edge "$edge, outside the row's centre channel"
      }
    } elseif {$name eq "clk_core" || $name eq "clk_lane"} {
      set wanted [expr {$name eq "clk_core" ? "north" : "south"}]
      if {abs($x - $centre) > [$die dx] / 20} {
        set edge "$edge, off centre"
      }
    } elseif {[regexp {^lane([0-3])_} $name -> lane]} {
      set wanted south
      set lane_box [[lindex $lanes $lane] getBBox]
      if {$x < [$lane_box xMin] || $x > [$lane_box xMax]} {
        set edge "$edge, outside lane $lane"
      }
    } else {
      set wanted west
    }
    if {$edge ne $wanted} {
      lappend misplaced "$name ($edge)"
    }
  }
  check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
}

# Scan chains
# Each chain runs from its scan input to its scan output through flops of one clock, at most 550 of them, and
# does not end on a flop that feeds only one other flop (a synchronizer's first stage).
# Net ahead of any buffers that drive it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

proc through_buffers {net} {
  set net [source_net $net]
  return [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "SCD" && ![string match scan_out_gate_* [[$iterm getInst] getName]]} {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads {*}[functional_loads [[[$iterm getInst] findITerm X] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
dict for {domain indices} $::env(SCAN_CHAINS) {
  foreach index $indices {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set gate [through_buffers [$scan_out getNet]]
    if {$gate eq "NULL" || ![string match scan_out_gate_* [[$gate getInst] getName]]} {
      check 0 "chain $index has no output gate"
      continue
    }
    set driver [through_buffers [[[$gate getInst] findITerm A] getNet]]
    set length 0
    set domains {}
    set last [$driver getInst]
    set source "NULL"
    while {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      set inst [$driver getInst]
      incr length
      dict set domains [clock_root [$inst findITerm CLK]] 1
      set source [source_net [[$inst findITerm SCD] getNet]]
      set driver [expr {$source eq "NULL" ? "NULL" : [net_driver $source]}]
    }
    set starts [expr {$source ne "NULL" && $source eq [[$block findBTerm "scan_in\[$index\]"] getNet]}]
    set loads [functional_loads [[$last findITerm Q] getNet]]
    set first_stage [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    check [expr {$starts && $length <= 550 && [dict keys $domains] eq $domain && !$first_stage}] \
      "chain $index: $length flops on [dict keys $domains], planned $domain[expr {$first_stage ? ", ends on a first stage" : ""}]"
    incr chained $length
  }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
