# ECO on the finished database: resizing only, then the touched nets routed again

# The finish stage's repair on extracted parasitics adds buffers whose nets it cannot estimate (EST-0027), and in
# run lane-routed-seventh one of them, a sg13g2_buf_1 with 331 fF, made the worst path miss by 0.229 ns; the band
# repeaters' long input wires broke the antenna rule on three nets that the flow's own check did not see. This
# round adds no net: the band repeaters and macro pin buffers go one size up, so that their larger inputs meet the
# antenna ratio, drivers over 270 fF go one size up, and setup is repaired by sizing and pin swaps alone.
source flow/load.tcl
source flow/routing.tcl
source flow/routed.tcl
source flow/eco_place.tcl
source flow/eco_route.tcl
if {$::env(FINISH_ECO) ne "sizing"} {
  exit
}
set ::clock_tree_built 1
load_checkpoint final
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.$corner.spef
}
report_clock_slack "finished"
set_routing_capacity

# Next drive strength of a cell's family in the library, or nothing
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [llength [get_lib_cells -quiet */$stem$bigger]] > 0} {
      return $stem$bigger
    }
  }
  return ""
}

proc size_up {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set bigger [next_size [[$inst getMaster] getName]]
  if {$bigger eq ""} {
    return 0
  }
  replace_cell [$inst getName] $bigger
  return 1
}

# Rounds
# A round that adds nets (the top's, flow/top_eco.tcl) sizes their drivers without their wires, which have no
# extracted parasitics yet, so each later round resizes on the extraction of the round before (ECO_ROUNDS). Every
# round's extraction starts from nominal parasitics (extract_and_report resets OpenRCX's scale factor).
set rounds [expr {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set before [net_signatures]
  remove_fillers
  set places [cell_places]
  start_repair_route

  set resized 0
  # Changes of the level's own, in each round ($round)
  if {[file exists flow/${level}_eco.tcl]} {
    source flow/${level}_eco.tcl
  }

  # Band repeaters, those of the scan links too, and macro pin buffers
  if {$round == 1} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *band_repeater_* [$inst getName]] || [string match macro_pin_buffer_* [$inst getName]]} {
        incr resized [size_up $inst]
      }
    }
  }

  # Drivers near their capacitance limit
  # A limit of the design's own never loosens Liberty's, so a large one afterwards leaves Liberty's in force again.
  set_max_capacitance 0.27 [current_design]
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::teeStringEnd]
  set_max_capacitance 1000 [current_design]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      incr resized [size_up [[ord::get_db_block] findInst $name]]
    }
  }
  utl::info FLW 175 "Resized $resized cells."

  # Setup by sizing and pin swaps
  # The resizer marks each resized cell's nets dirty in the global router, which this session has not started
  # where the level reroutes in full: on the lane of the repaired RTL the first sizing move crashed there
  # (GlobalRouter::addDirtyNet, signal 11). The incremental route is held open around the repair for that case.
  set hold_router [expr {$::env(FINISH_REROUTE) eq "full"}]
  if {$hold_router} {
    global_route -start_incremental -allow_congestion
  }
  repair_timing -setup -setup_margin 0.10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  report_clock_slack "resized"
  legalize_changed $places
  if {$hold_router} {
    global_route -end_incremental -allow_congestion
  }
  reroute_repaired $before $build/eco_drc.rpt

  # Views for sign-off and the top, as the finish stage writes them
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells $fill_cells $build/final.v
  extract_and_report final [expr {$rounds == 1 ? "after the ECO" : "after ECO round $round"}]
}
