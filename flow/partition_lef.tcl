# LEF view of a routed level and the checks of its views

# The partition owns Metal1 to Metal5 inside its outline, and its TopMetal1 holds only the supply straps, which are
# pins of the view. The bloated view also blocks the whole of TopMetal1, so that obstruction is taken out and the
# top can route across the partition on TopMetal1 between the straps.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*(LAYER|END)\M\s*(\S*)} $line -> keyword layer]} {
      set dropping [expr {$keyword eq "LAYER" && $layer eq "TopMetal1"}]
      if {$keyword eq "END"} {
        set in_obstruction 0
      }
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Checks of a written view
# A view that lost a pin or an obstruction still reads without complaint, and the top would then route through
# the block or leave its grid unjoined. The view is held to the database: a pin with shapes for every port, the
# supply pins' every shape on the layer that the level above joins, obstructions on the layers named and none on
# those left open.
proc read_lef_view {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set uses {}
  set shapes {}
  set obstructions {}
  set pin ""
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set uses $pin ""
      dict set shapes $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $pin $use
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s} $line] && $pin ne ""} {
      dict lappend shapes $pin $layer
    } elseif {[regexp {^\s*RECT\s} $line] && $in_obstruction} {
      dict lappend obstructions $layer $line
    }
  }
  return [dict create uses $uses shapes $shapes obstructions $obstructions]
}

proc check_abstract_lef {path supply_layer obstructed open} {
  set view [read_lef_view $path]
  set problems {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $view shapes $name]} {
      lappend problems "no pin $name"
      continue
    }
    set rects [dict get $view shapes $name]
    if {![llength $rects]} {
      lappend problems "pin $name has no shape"
    }
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      if {[dict get $view uses $name] ne $type} {
        lappend problems "supply pin $name is not USE $type"
      }
      set shapes 0
      foreach pin [$bterm getBPins] {
        incr shapes [llength [$pin getBoxes]]
      }
      if {[llength $rects] != $shapes} {
        lappend problems "supply pin $name has [llength $rects] shapes, the database $shapes"
      }
      if {[lsort -unique $rects] ne [list $supply_layer]} {
        lappend problems "supply pin $name is on [lsort -unique $rects], not $supply_layer"
      }
    }
  }
  if {[dict size [dict get $view shapes]] != [llength [[ord::get_db_block] getBTerms]]} {
    lappend problems "[dict size [dict get $view shapes]] pins for [llength [[ord::get_db_block] getBTerms]] ports"
  }
  foreach layer $obstructed {
    if {![dict exists $view obstructions $layer]} {
      lappend problems "no obstruction on $layer"
    }
  }
  foreach layer $open {
    if {[dict exists $view obstructions $layer]} {
      lappend problems "obstruction on $layer, which the level above routes"
    }
  }
  if {[llength $problems]} {
    utl::error FLW 220 "$path: [join $problems {, }]."
  }
  utl::info FLW 221 "$path: [dict size [dict get $view shapes]] pins, supply on $supply_layer, obstructions on\
    [lsort [dict keys [dict get $view obstructions]]]."
}

# Every port of the database and every pin of the view needs a row, and a signal pin an edge.
proc check_pin_order {path lef_path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set problems {}
  if {[lindex $lines 0] ne "port,direction,edge,layer,x_um,y_um"} {
    lappend problems "unexpected header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ","] port direction edge layer x y
    if {$layer eq "" || ![string is double -strict $x] || ![string is double -strict $y]} {
      lappend problems "unreadable row '$line'"
    }
    dict lappend rows $port $edge
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $rows $name]} {
      lappend problems "no row for port $name"
    } elseif {[$bterm getSigType] ni {POWER GROUND}
        && [lsort -unique [dict get $rows $name]] ni {north south east west}} {
      lappend problems "port $name has no edge"
    }
  }
  foreach pin [dict keys [dict get [read_lef_view $lef_path] shapes]] {
    if {![dict exists $rows $pin]} {
      lappend problems "no row for the view's pin $pin"
    }
  }
  if {[dict size $rows] != [llength [[ord::get_db_block] getBTerms]]} {
    lappend problems "[dict size $rows] ports in rows for [llength [[ord::get_db_block] getBTerms]] in the database"
  }
  if {[llength $problems]} {
    utl::error FLW 222 "$path: [join [lrange $problems 0 19] {, }]."
  }
  utl::info FLW 223 "$path: [expr {[llength $lines] - 1}] rows for [dict size $rows] ports."
}
