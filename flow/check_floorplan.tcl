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

  # Deskew macros: back to back against the east edge, the lower facing south and the upper facing north
  check [expr {[llength $srams] == 2}] "two deskew macros"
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
  set channels 0.0
  foreach west [lrange $lanes 0 2] east [lrange $lanes 1 3] {
    set channels [expr {$channels + [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]}]
  }
  set excluded [expr {4 * $lane_width * $lane_height + $channels * $lane_height + 180.0 * 180.0}]
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $excluded}]
  set top_macros [expr {$macros - 4 * $lane_width * $lane_height}]
  set utilization [expr {($cells + $top_macros) / $free_area}]
  check [expr {$utilization >= 0.52 && $utilization <= 0.62}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2)" \
      [expr {100 * $utilization}] $cells $top_macros $free_area]

  # Outline: 2.4:1, unless the partition row sets the width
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
    }
    set previous $inst
  }

  # Partitions on the site grid, and the top's TopMetal1 straps over each, full height and clear of its pins
  # A partition off the 0.48 um site grid puts its pins off the top's tracks. The grid generator drops a top strap
  # that comes too close to a partition's TopMetal1 pin, which left lane 2 of run release-1.0 without straps.
  source flow/top_partition_pins.tcl
  set site_step [ord::microns_to_dbu 0.48]
  set row_step [ord::microns_to_dbu 3.78]
  foreach inst $lanes {
    lassign [$inst getLocation] x y
    check [expr {($x - [$core xMin]) % $site_step == 0 && ($y - [$core yMin]) % $row_step == 0}] \
      [format "%s at %.3f, %.3f um on the site grid" [$inst getName] [um $x] [um $y]]
  }
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  foreach inst $lanes {
    set box [$inst getBBox]
    set pins [partition_supply_pins $inst]
    set over 0
    set nearest ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 > [$box yMin] || $y1 < [$box yMax]} {
        continue
      }
      incr over
      foreach pin $pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        set gap [um [expr {max($pin_x0 - $x1, $x0 - $pin_x1)}]]
        set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
      }
    }
    check [expr {[llength $pins] > 0 && $over >= [llength $pins] - 1}] \
      [format "%s under %d full top TopMetal1 straps (its %d pins)" [$inst getName] $over [llength $pins]]
    check [expr {$nearest ne "" && $nearest >= 3.5}] \
      [format "%s: top straps at least 3.5 um from its pins (nearest %s um)" [$inst getName] \
        [expr {$nearest eq "" ? "none" : [format %.2f $nearest]}]]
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
  check [expr {$low ne "" && $high ne "" && [[$low getBBox] xMin] - [$core xMin] < [ord::microns_to_dbu 50] \
    && [[$high getBBox] xMin] > [[$low getBBox] xMax] && [[$high getBBox] xMax] < $centre}] \
    "capture macros together west of the centre, the low half at the north-west corner"

  # Centre region density
  # The merge, parser and sequencer live between the high capture half and the AUX log, over the full strip height,
  # so their density is judged there and not only as the level's average.
  if {$high ne ""} {
    set region_x0 [[$high getBBox] xMax]
    set region_x1 [$aux_box xMin]
    set region_y0 [[[lindex $lanes 0] getBBox] yMax]
    set region_y1 [$core yMax]
    set region_cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1} {
        set region_cells [expr {$region_cells + [cell_area $inst]}]
      }
    }
    set region_area [expr {[um [expr {$region_x1 - $region_x0}]] * [um [expr {$region_y1 - $region_y0}]]}]
    set region_density [expr {$region_cells / $region_area}]
    check [expr {$region_density <= 0.70}] \
      [format "centre region density %.1f%% (cells %.0f um2 in %.0f x %.0f um)" [expr {100 * $region_density}] \
        $region_cells [um [expr {$region_x1 - $region_x0}]] [um [expr {$region_y1 - $region_y0}]]]
  }
  foreach inst [concat $aux $capture] {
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
    if {$name eq "clk_core" || $name eq "clk_lane"} {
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
# Each chain runs from its scan input to its scan output through flops of one clock, at most 600 of them, and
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
    check [expr {$starts && $length <= 600 && [dict keys $domains] eq $domain && !$first_stage}] \
      "chain $index: $length flops on [dict keys $domains], planned $domain[expr {$first_stage ? ", ends on a first stage" : ""}]"
    incr chained $length
  }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
