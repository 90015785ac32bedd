# Lane partition: the macro band, its west channel and the nets that cross it

# The two macros fill the core's width east of the west channel, which has no rows, so a signal between the two
# sides of the band is routed round it through that channel. The placement stage and, once the scan chains are
# ordered along the clock tree, the clock-tree stage give each net that crosses the band a repeater at the
# channel's mouth on its loads' side, so that no stage drives the whole detour, and so that the estimates of the
# repairs that follow take the route through the channel.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 10.0]
set margin [ord::microns_to_dbu 2.0]

# Band and channel
lassign [macro_extent] band_bottom band_top macro_west
set channel_x [expr {([$core xMin] + $macro_west - $halo) / 2}]
set mouth_y [dict create \
  south [expr {$band_bottom - $halo - $margin}] \
  north [expr {$band_top + $halo + $margin}]]

# Side of the band of a pin: a macro pin by the macro edge that it lies on
proc band_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    return [expr {$y - [$box yMin] < [$box yMax] - $y ? "south" : "north"}]
  }
  if {$y < $::band_bottom} {
    return south
  } elseif {$y > $::band_top} {
    return north
  }
  return band
}

proc port_side {bterm} {
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y < $::band_bottom ? "south" : "north"}]
}

proc pin_object {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Driver of a signal net: its location and side, or nothing for a net without one or driven by a tie cell
proc band_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return {}
      }
      lassign [$iterm getAvgXY] found x y
      return [list $x $y [band_side $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [port_side $bterm]]
    }
  }
  return {}
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

# Nets across the band
# The loads on the far side of the band from the driver are moved behind a repeater at the channel's mouth on
# their side, and the number of repeaters is returned. Clock nets are the tree's, and a load that is itself a band
# repeater is already across.
proc buffer_band_crossings {prefix} {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_nets [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    }
  }
  set repeaters 0
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net] || $net in $clock_nets} {
      continue
    }
    set source [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$source ne "" && [sta::is_clock [pin_object $source]]} {
      continue
    }
    set driver [band_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_side [lindex $driver 2]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [band_side $iterm] ni [list $driver_side band]
          && ![string match *_repeater_* [[$iterm getInst] getName]]} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set side [band_side [lindex $far 0]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [lmap iterm $far {pin_object $iterm}] \
      -location [list [ord::dbu_to_microns $::channel_x] [ord::dbu_to_microns [dict get $::mouth_y $side]]] \
      -buffer_name ${prefix}_repeater_$repeaters -net_name ${prefix}_net_$repeaters
    incr repeaters
  }
  return $repeaters
}
