# Top: route guides cut into pieces before every detailed route (flow/top_route.tcl, flow/top_eco.tcl)
#
# Below 100 violations the detailed router leaves its tiled passes for "guides tiles" passes: each net at a
# violation gets one worker over the whole box of each of its guides that touches the violation, and workers whose
# boxes overlap run one after another. CUGR's guides run straight over long distances: the top's global route
# after the trees (run rtl-frozen-outline) held 469,008 guides, 2,427 of them 32 to 127 gcells long and 182 longer.
# On that top the guides passes of the antenna rounds ran on one thread, 12 to 66 minutes each, and most left the
# violation count where it was, while a tiled pass of the same round took 1 to 7 minutes on twelve threads; the
# stubborn-tiles pass after them, whose workers are 7 x 7 gcells around the violations, took 63 violations to 7 in
# 6 minutes. Each guide longer than seven gcells is therefore cut at every seventh gcell line into pieces on the
# same layer, which cover the same area, so that a guides worker is no larger than a tiled one. The router splits
# every guide into gcells when it reads them, so its routing guides do not change; only the guides passes' worker
# boxes do. A piece keeps the guide's via layer and its congestion and jumper marks, and the mark of a guide that
# reaches a terminal stays on the pieces that hold one of the net's pins (on every piece where none does).

set ::guide_piece_gcells 7

proc net_pin_boxes {net} {
  return [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# Grid lines every $step gcells, from the block's gcell grid
proc guide_cut_lines {coordinates step} {
  set lines {}
  for {set i $step} {$i < [llength $coordinates]} {incr i $step} {
    lappend lines [lindex $coordinates $i]
  }
  return $lines
}

proc cut_long_guides {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 290 "The block has no gcell grid to cut the route guides on."
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x_lines [guide_cut_lines $xs $::guide_piece_gcells]
  set y_lines [guide_cut_lines $ys $::guide_piece_gcells]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set cut 0
  set pieces 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set pin_boxes ""
    foreach guide $guides {
      set box [$guide getBox]
      set horizontal [expr {[$box dx] >= [$box dy]}]
      set length [expr {$horizontal ? [$box dx] / $pitch_x : [$box dy] / $pitch_y}]
      if {$length <= $::guide_piece_gcells} {
        continue
      }
      set low [expr {$horizontal ? [$box xMin] : [$box yMin]}]
      set high [expr {$horizontal ? [$box xMax] : [$box yMax]}]
      set bounds [list $low]
      foreach line [expr {$horizontal ? $x_lines : $y_lines}] {
        if {$line > $low && $line < $high} {
          lappend bounds $line
        }
      }
      lappend bounds $high
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      if {$to_term && $pin_boxes eq ""} {
        set pin_boxes [net_pin_boxes $net]
      }
      odb::dbGuide_destroy $guide
      set created {}
      set marked 0
      for {set i 1} {$i < [llength $bounds]} {incr i} {
        set a [lindex $bounds [expr {$i - 1}]]
        set b [lindex $bounds $i]
        if {$horizontal} {
          set piece_box [odb::new_Rect $a [$box yMin] $b [$box yMax]]
        } else {
          set piece_box [odb::new_Rect [$box xMin] $a [$box xMax] $b]
        }
        set piece [odb::dbGuide_create $net $layer $via_layer $piece_box $congested]
        if {$jumper} {
          $piece setIsJumper 1
        }
        if {$to_term} {
          foreach pin $pin_boxes {
            if {[boxes_overlap $pin $piece_box]} {
              $piece setIsConnectedToTerm 1
              incr marked
              break
            }
          }
        }
        lappend created $piece
        incr pieces
      }
      # A guide marked as reaching a terminal that none of its pieces holds keeps the mark on every piece.
      if {$to_term && $marked == 0} {
        foreach piece $created {
          $piece setIsConnectedToTerm 1
        }
      }
      incr cut
    }
  }
  utl::info FLW 291 "Cut $cut route guides longer than $::guide_piece_gcells gcells into $pieces pieces."
}

if {[info procs tool_detailed_route] eq ""} {
  rename detailed_route tool_detailed_route
  proc detailed_route {args} {
    cut_long_guides
    tool_detailed_route {*}$args
  }
}
