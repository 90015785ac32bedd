# Scan chains ordered along the clock tree

# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on different leaf
# nets, and every such link is a short path between two clock arrivals that can differ by a few hundred ps. On a
# tree of the top, 466 of the 1,445 functional hold buffers sat at scan data pins, and shift mode added 1,386 more
# (run top-trial-tree-order). Once the tree is built, each chain keeps its flops and its ends, and is walked
# again leaf net by leaf net: the leaf groups in nearest-neighbour order from the chain's input, and the flops of
# a group likewise. Flops that the stitching kept together (a synchronizer and its next stage) stay together.

# Flop whose output reaches a net through plain buffers, or nothing at a port or any other driver
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flops of one chain from its input to its output, walked back from the output gate
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} {
    utl::error FLW 193 "Scan chain $index has no output gate."
  }
  set flops {}
  set net [[$gate findITerm A] getNet]
  while {[set flop [scan_source $net]] ne ""} {
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SCD] getNet]
  }
  return [list $flops $net]
}

proc leaf_net {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Links of a chain between flops on different leaf nets
proc leaf_crossings {flops} {
  set crossings 0
  foreach flop [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
    if {[leaf_net $flop] ne [leaf_net $previous]} {
      incr crossings
    }
  }
  return $crossings
}

proc nearest {items x y} {
  set best ""
  set best_distance ""
  foreach item $items {
    lassign [lindex $item 0] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# Buffers left with no loads, and then any that drove only those, by the resizer's own removal, which keeps the
# timer's view of the netlist whole: deleting them in the database left a stale pin for the repair that follows
# (ORD-2018).
proc remove_unloaded_buffers {} {
  set removed 0
  while 1 {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend names [$driver getName]
      }
    }
    if {[llength $names] == 0} {
      return $removed
    }
    # The top's tree stage has estimated parasitics before legalization moved cells, and the resizer refuses to
    # work on that state (EST-0104).
    estimate_parasitics -placement
    remove_buffers {*}$names
    incr removed [llength $names]
  }
}

proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set domain_of [scan_domains]
  set crossings_before 0
  set crossings_after 0
  dict for {domain indices} $chains {
    foreach index $indices {
      lassign [scan_chain_flops $index] flops head_net
      set length [llength $flops]

      # Units that stay whole, each with its place and leaf net
      set units {}
      set unit {}
      foreach flop $flops next [lrange $flops 1 end] {
        lappend unit $flop
        if {$next ne "" && [forced_successor $flop $domain_of] eq [$next getName]} {
          continue
        }
        lappend units [list [inst_center [lindex $unit 0]] [leaf_net [lindex $unit 0]] $unit]
        set unit {}
      }
      incr crossings_before [leaf_crossings $flops]

      # Leaf groups in nearest-neighbour order, then their units likewise
      set groups {}
      foreach unit $units {
        dict lappend groups [lindex $unit 1] $unit
      }
      set group_items {}
      dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach member $members {
          lassign [lindex $member 0] member_x member_y
          incr x $member_x
          incr y $member_y
        }
        lappend group_items [list [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] $members]
      }
      lassign [lindex $units 0 0] x y
      set order {}
      while {[llength $group_items] > 0} {
        set group [nearest $group_items $x $y]
        set group_items [lsearch -all -inline -not -exact $group_items $group]
        set members [lindex $group 1]
        while {[llength $members] > 0} {
          set member [nearest $members $x $y]
          set members [lsearch -all -inline -not -exact $members $member]
          lappend order {*}[lindex $member 2]
          lassign [inst_center [lindex $member 2 end]] x y
        }
      }
      if {[llength $order] != $length} {
        utl::error FLW 194 "Scan chain $index: reordering gave [llength $order] flops of $length."
      }

      # Restitching
      foreach flop $flops {
        [$flop findITerm SCD] disconnect
      }
      set net $head_net
      foreach flop $order {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
      }
      set gate [$block findInst scan_out_gate_$index]
      set gate_input [$gate findITerm A]
      $gate_input disconnect
      $gate_input connect $net
      lassign [inst_center [lindex $order end]] x y
      $gate setLocation $x $y
      incr crossings_after [leaf_crossings $order]
    }
  }
  # Buffers that carried only scan data are left without loads.
  set removed [remove_unloaded_buffers]
  utl::info FLW 195 "Scan links between leaf nets: $crossings_before before reordering, $crossings_after after;\
    removed $removed scan-only buffers."
}
