# Legalization after a repair on a routed database

# Cells as they stand: master and location, by name
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}

# Only the cells that a repair added or resized move. Legalizing the whole layout after a repair moved 1,364 cells
# on the lane of run lane-routed-ninth, the clock tree's dummy loads among them, so that clock nets were routed
# again, their latency changed and clk_lane missed hold by 0.059 ns after the ECO round. Every other placed cell is
# LOCKED while the legalizer runs and PLACED again after it.
proc legalize_changed {before} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 225 "Legalized $changed added or resized cells with [llength $locked] locked."
}
