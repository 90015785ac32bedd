# Supply taps of the top for sign-off's drop analysis

# Each rail enters on TopMetal2 at five taps: three on the north edge at one sixth, one half and five sixths of the
# width, and two on the south edge at one quarter and three quarters. The lines printed are the [power] sources of
# the top's sign-off configuration.
source flow/load.tcl
load_checkpoint pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set inset [ord::microns_to_dbu 2.0]
set taps {
  north 0.1666667
  north 0.5
  north 0.8333333
  south 0.25
  south 0.75
}

set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 180 "No TopMetal2 straps on $net_name."
  }
  set points {}
  # The TopMetal2 straps run east to west, so a north tap lies on the rail's northmost strap and a south tap on its
  # southmost, at the asked fraction of the width.
  foreach {edge fraction} $taps {
    set best ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$best eq "" || ($edge eq "north" && $y1 > [lindex $best 3]) || ($edge eq "south" && $y0 < [lindex $best 1])} {
        set best $strap
      }
    }
    lassign $best x0 y0 x1 y1
    set x [expr {max($x0 + $inset, min($x1 - $inset, round([$die xMin] + $fraction * $width)))}]
    set y [expr {($y0 + $y1) / 2}]
    lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set file [open $build/power_taps.toml w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
