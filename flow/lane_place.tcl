# Lane partition: macro pins and signal nets across the macro band

# Each macro has both ports on one edge, so the lower macro's read port and the upper macro's write port face away
# from their logic, and their nets reach them round the band through the west channel, which has no rows. Routed,
# such nets ran up to 1 mm and sign-off found the macros' address pins at 1.097 ns against their 0.595 ns limit
# and registers driving 412 fF (run lane-routed-fifth), which repair after routing did not mend. Before electrical
# repair, every macro input whose driver is far gets a buffer at the macro's pin edge, and every net that crosses
# the band gets a repeater at the channel's far mouth, so that no stage drives the whole detour.
# The lower macro's read data leaves it at its south edge 5.6 ns after its clock at the slow corner, and its
# registers sat north of the band, where the data goes on to the comparators; with a repeater on the way the path
# missed setup by 0.058 ns (run lane-routed-sixth). They are moved to the pins first, so that the nets that cross
# the band start at a register.
move_read_registers 150.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 10.0]
set margin [ord::microns_to_dbu 2.0]
set far_distance [ord::microns_to_dbu 40.0]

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

# Macro input pins
# One buffer for each net at each macro, where the driver lies more than 40 um from the pins' centre. Clock pins
# are left to the tree.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net] || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    set driver [band_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [centre $iterms] x y
    lassign $driver driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $far_distance} {
      continue
    }
    set side [band_side [lindex $iterms 0]]
    set y [expr {$side eq "south" ? $y - $halo - $margin : $y + $halo + $margin}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $name -load_pins [lmap iterm $iterms {pin_object $iterm}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_pin_buffer_$pin_buffers -net_name macro_pin_net_$pin_buffers
    set_dont_touch [get_cells macro_pin_buffer_$pin_buffers]
    incr pin_buffers
  }
}

# Nets across the band
# The loads on the far side of the band from the driver are moved behind a repeater at the channel's mouth on
# their side. Clock nets are the tree's.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_name $port]] getNet]
  }
}
set repeaters 0
foreach net [$block getNets] {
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
    if {[$iterm isInputSignal] && [band_side $iterm] ni [list $driver_side band]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set side [band_side [lindex $far 0]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [lmap iterm $far {pin_object $iterm}] \
    -location [list [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns [dict get $mouth_y $side]]] \
    -buffer_name band_repeater_$repeaters -net_name band_net_$repeaters
  incr repeaters
}
utl::info FLW 124 "Buffered $pin_buffers macro pin groups at their pin edges and $repeaters nets across the macro band."
