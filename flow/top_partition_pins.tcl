# Top: the partitions' TopMetal1 supply pins, shared by the grid (flow/top_pdn.tcl) and the floorplan check

set partition_strap_step 18.9

# TopMetal1 supply pin shapes of a placed partition in the top's database units, {x0 y0 x1 y1} each. The instance's
# location is its placed lower-left corner, so a pin of a partition mirrored about the vertical axis lies the
# master's width less its own x from there.
proc partition_supply_pins {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] origin_x origin_y
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  if {!$mirrored && [$inst getOrient] ne "R0"} {
    utl::error FLW 250 "[$inst getName] is placed [$inst getOrient], neither R0 nor MY."
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {$mirrored} {
          set x0 [expr {$origin_x + $width - [$box xMax]}]
          set x1 [expr {$origin_x + $width - [$box xMin]}]
        } else {
          set x0 [expr {$origin_x + [$box xMin]}]
          set x1 [expr {$origin_x + [$box xMax]}]
        }
        lappend boxes [list $x0 [expr {$origin_y + [$box yMin]}] $x1 [expr {$origin_y + [$box yMax]}]]
      }
    }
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
    utl::error FLW 251 "The partitions have no TopMetal1 supply pins."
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
