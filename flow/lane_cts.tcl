# Lane partition: clock tree branches across the macro band

# The tree's branch points fall over the macros and are legalized to either side of the band, so some buffers sit
# across the band from all their loads and some nets have loads on both sides. Wires of up to 2 mm then slow the
# leaf buffers by half a nanosecond. A buffer across the band from all its loads is moved to their centre, so that
# only its input crosses, and the far group of loads on a net that spans the band gets a buffer of its own.
set block [ord::get_db_block]
lassign [macro_extent] band_bottom band_top

proc band_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$y < $::band_bottom} {
    return south
  } elseif {$y > $::band_top} {
    return north
  }
  return band
}

# Load pins of each tree buffer's output net by side of the band, with the driver's side
proc tree_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set sides {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        dict lappend sides [band_side $iterm] $iterm
      }
    }
    lappend branches [list $inst [band_side $output] $sides]
  }
  return $branches
}

set moved 0
foreach branch [tree_branches] {
  lassign $branch inst side sides
  if {[dict size $sides] == 1 && ![dict exists $sides $side] && ![dict exists $sides band]} {
    lassign [centre [lindex [dict values $sides] 0]] x y
    $inst setLocation $x $y
    incr moved
  }
}

set split 0
foreach branch [tree_branches] {
  lassign $branch inst side sides
  if {![dict exists $sides south] || ![dict exists $sides north]} {
    continue
  }
  if {$side eq "band"} {
    set far [expr {[llength [dict get $sides south]] < [llength [dict get $sides north]] ? "south" : "north"}]
  } else {
    set far [expr {$side eq "south" ? "north" : "south"}]
  }
  set loads [dict get $sides $far]
  if {[llength $loads] < 2} {
    continue
  }
  lassign [centre $loads] x y
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$inst findITerm X] getNet] getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_band_$split -net_name clknet_band_$split
  incr split
}
utl::info FLW 161 "Moved $moved tree buffers to their loads and buffered $split groups across the macro band."
