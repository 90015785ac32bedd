# Top: the partitions' TopMetal1 supply pins, shared by the floorplan, the grid (flow/top_pdn.tcl) and the floorplan
# check

set partition_strap_step 18.9

# TopMetal1 supply pin shapes of the partition's master in its own database units, {x0 y0 x1 y1} each
proc master_supply_pins {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# The same shapes of a placed partition in the top's database units. The instance's location is its placed
# lower-left corner, so a pin of a partition mirrored about the vertical axis lies the master's width less its own x
# from there.
proc partition_supply_pins {inst} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] origin_x origin_y
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  if {!$mirrored && [$inst getOrient] ne "R0"} {
    utl::error FLW 260 "[$inst getName] is placed [$inst getOrient], neither R0 nor MY."
  }
  set boxes {}
  foreach box [master_supply_pins [$inst getMaster]] {
    lassign $box x0 y0 x1 y1
    if {$mirrored} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    lappend boxes [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
  }
  return $boxes
}

# The top's TopMetal1 strap phase midway between the partitions' pins, in um modulo the strap spacing: half a
# spacing from the middle of the smallest arc that holds the pins' centres
proc strap_phase_between_pins {insts} {
  set step $::partition_strap_step
  set phases {}
  foreach inst $insts {
    foreach box [partition_supply_pins $inst] {
      lassign $box x0 y0 x1 y1
      lappend phases [expr {fmod(([ord::dbu_to_microns $x0] + [ord::dbu_to_microns $x1]) / 2.0, $step)}]
    }
  }
  if {[llength $phases] == 0} {
    utl::error FLW 261 "The partitions have no TopMetal1 supply pins."
  }
  set sorted [lsort -real -unique $phases]
  set count [llength $sorted]
  set best ""
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $sorted $index]
    set last [lindex $sorted [expr {($index + $count - 1) % $count}]]
    set arc [expr {fmod($last - $first + $step, $step)}]
    if {$best eq "" || $arc < [lindex $best 1]} {
      set best [list $first $arc]
    }
  }
  lassign $best first arc
  return [list [expr {fmod($first + $arc / 2.0 + $step / 2.0, $step)}] $arc]
}
