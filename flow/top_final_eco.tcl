# Top: slew on long nets repaired on the routed database after the ECO rounds (the finish stage's last step)
#
# The ECO rounds' extracted repair (repair_extracted_electrical, flow/top_eco.tcl) gives an input port's net a
# sg13g2_buf_16 beside the port and takes a buffer or inverter driver up to that size, and no further. On the top of
# run rtl-cut-guides the scan_mode port's buffer, at the strip's west end, drove 56 pins over 3 mm of wire, 41 of
# them antenna diodes that the rounds had added along it, and sign-off read 2.882 ns of slew at its far end against
# 2.507 ns at the slow corner (2.539 ns at the typical corner): the wire's own resistance sets that slew, so no
# larger driver mends it. Here each net over 90% of the slew limit at the slow corner on the extraction, with the
# scan controls' case analysis lifted as in the rounds, whose loads reach more than LONG_NET_UM from its driver,
# gets a chain of sg13g2_buf_8 on each side of the driver along the strip: the loads are taken in runs of at most
# GROUP_UM along x, the run nearest the driver stays on it, and each later run goes to a buffer at its loads' mean
# place, driven by the buffer of the run before. Only those nets and the new ones are routed again, incrementally,
# with the antenna rounds, and the database, views and extraction are written as the ECO stage writes them.

source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
source flow/eco_place.tcl
source flow/eco_route.tcl
source flow/top_detailed.tcl
set ::clock_tree_built 1
load_checkpoint final
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.$corner.spef
}
report_clock_slack "after the ECO rounds"
set_routing_capacity

set long_net_um 800
set group_um 300

# Nets of the pins over 90% of the slew limit at the slow corner
proc slow_slew_nets {} {
  set controls [get_ports {scan_en scan_mode scan_in[*]}]
  unset_case_analysis $controls
  set_max_transition [expr {0.9 * 2.507}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set_max_transition 1000 [current_design]
  foreach port $controls {
    set_case_analysis 0 $port
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

# One side's loads, nearest the driver first, as runs of at most group_um along x
proc load_runs {loads driver_x} {
  set sorted [lsort -real -index 0 [lmap load $loads {list [expr {abs([lindex $load 0] - $driver_x)}] {*}$load}]]
  set runs {}
  set run {}
  set start 0
  foreach entry $sorted {
    lassign $entry distance x y pin
    if {[llength $run] > 0 && $distance - $start > $::group_um} {
      lappend runs $run
      set run {}
    }
    if {[llength $run] == 0} {
      set start $distance
    }
    lappend run [list $x $y $pin]
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

proc chain_long_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    utl::info FLW 292 "Net $name: no standard-cell driver, left as it is."
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set dx [ord::dbu_to_microns $dx]
  set west {}
  set east {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set reach [expr {max($reach, abs($x - $dx))}]
    set load [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$x < $dx} {
      lappend west $load
    } else {
      lappend east $load
    }
  }
  if {$reach <= $::long_net_um} {
    utl::info FLW 293 "Net $name: loads within [format %.0f $reach] um of the driver, left as it is."
    return 0
  }
  set added 0
  foreach side {west east} {
    set runs [load_runs [set $side] $dx]
    # The run nearest the driver stays on it; the chain is built from the far end back towards it.
    set next_input ""
    for {set i [expr {[llength $runs] - 1}]} {$i >= 1} {incr i -1} {
      set run [lindex $runs $i]
      set pins [lmap load $run {lindex $load 2}]
      if {$next_input ne ""} {
        lappend pins $next_input
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 0}]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / [llength $run]}]
      set buffer final_eco_chain_${side}_${added}_[regsub -all {[^A-Za-z0-9]} $name _]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
      # The resizer appends a number to the names given, so the new buffer is found as the driver of the run's
      # first load; its input is a load of the next buffer towards the driver.
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set new_buffer [[$new_net getFirstOutput] getInst]
      if {[[$new_buffer getMaster] getName] ne "sg13g2_buf_8"} {
        utl::error FLW 296 "Net $name: the run's first load is not behind the new buffer."
      }
      set next_input [get_pins [$new_buffer getName]/A]
      incr added
    }
  }
  utl::info FLW 294 "Net $name: loads up to [format %.0f $reach] um from the driver, $added chain buffers."
  return $added
}

set before [net_signatures]
remove_fillers
set places [cell_places]
start_repair_route
set nets [slow_slew_nets]
set added 0
foreach name [lsort $nets] {
  incr added [chain_long_net $name]
}
utl::info FLW 295 "Slew: [llength $nets] nets over 90% of the limit, $added chain buffers added."
legalize_changed $places
reroute_repaired $before $build/final_eco_drc.rpt
report_wire_length -detailed_route -summary
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
extract_and_report final "after the slew chains"
