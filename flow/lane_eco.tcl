# Lane: signal nets over sign-off's capacitance limit, split in the ECO round (flow/eco.tcl)
#
# Sign-off of run rtl-repairs-layout's lane found one driver over the 300 fF limit at the slow corner in both
# modes: u_read.read_data[3] (a sg13g2_sdfrbpq_1) into 309.7 fF on the net current_symbols[3], which runs from the
# read side at x = 165 um to two loads near x = 300 um and five near x = 620 um. The round's own step for drivers
# over 270 fF sizes them one size up, which leaves the load as it is. Here, in the first round, each signal net
# that the extraction puts over 290 fF at the slow corner is split: a sg13g2_buf_4 midway between the driver and
# the centre of the loads that lie more than 100 um from it takes those loads, so that the driver and the buffer
# each drive about half of the wire. Clock nets, nets of ports and nets that a macro drives are left to the other
# steps. The buffers join the round's legalization and reroute like the resized cells.
proc split_heavy_nets {limit_pf far_um} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu $far_um]
  set_max_capacitance $limit_pf [current_design]
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::teeStringEnd]
  set_max_capacitance 1000 [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 273 "Capacitance violator $name is no pin of the design; left as it is."
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend nets [$net getName]
  }
  set split 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} {
        continue
      }
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $loads] == 0} {
      utl::warn FLW 274 "Net $name is over $limit_pf pF with every load within $far_um um of its driver; left as it is."
      continue
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split_buffer_$split -net_name eco_split_net_$split
    utl::info FLW 275 [format "Net %s: %d of its loads behind a buffer at %.1f, %.1f um." $name [llength $loads] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr split
  }
  utl::info FLW 276 "Split $split nets over $limit_pf pF."
}

if {$round == 1} {
  # The resizer's callbacks mark nets dirty in the global router, which must be started (flow/eco.tcl).
  set hold_split_router [expr {$::env(FINISH_REROUTE) eq "full"}]
  if {$hold_split_router} {
    global_route -start_incremental -allow_congestion
  }
  split_heavy_nets 0.29 100.0
  if {$hold_split_router} {
    global_route -end_incremental -allow_congestion
  }
}
