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

source flow/lane_band.tcl
set far_distance [ord::microns_to_dbu 40.0]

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
set repeaters [buffer_band_crossings band]
utl::info FLW 124 "Buffered $pin_buffers macro pin groups at their pin edges and $repeaters nets across the macro band."
