# Steps on a routed design, shared by routing and finish

# Antennas left by the router
# The global router's estimate misses some, so the router's own result gets up to three rounds of diodes. The
# fill cells make way for the diodes and come back afterwards, and each round routes the touched nets again.
proc repair_routed_antennas {drc_report} {
  set round 0
  while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
    clear_guide_congestion
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
    incr round
  }
}

# Congestion marks of route guides
# The antenna repair's own incremental route marks some guides as congested, and the detailed router then refuses
# to start (DRT-0352), although the earlier routes allowed that congestion. The marks are cleared, so that the
# router resolves the local overflow as it does after the other global routes.
proc clear_guide_congestion {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
        odb::dbGuide_destroy $guide
        incr cleared
      }
    }
  }
  utl::info FLW 172 "Cleared the congestion mark of $cleared route guides."
}

# Pins and places of each routed net, to find the nets that a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Routing again of the nets that a repair touched
# The nets whose pins changed, moved or were resized since the signatures were taken lose their wires. CUGR routes
# the whole design globally, since its incremental route crashed on the top as the legalizer moved cells, and
# FastRoute's guides cross the SRAMs on Metal5, where the detailed router left shorts to the grid; nets that keep
# their wires are not routed again in detail. CUGR routes only to pin access points, and without them for the
# moved and new cells it left a net unrouted (GRT-0076), so they are computed again first. Fill, detailed routing
# and the antenna rounds follow.
# The nets whose pins changed, moved or were resized since the signatures were taken lose their wires; the count
# of those nets is returned.
proc destroy_touched_wires {before} {
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
      incr touched
    }
  }
  return $touched
}

proc reroute_touched {before drc_report} {
  set touched [destroy_touched_wires $before]
  utl::info FLW 170 "Repair touched $touched routed nets."
  pin_access
  global_route -use_cugr -allow_congestion
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
  repair_routed_antennas $drc_report
}

# Parasitics and timing reports
# The kit's reference rules are nominal. Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so each corner gets its own scaled file, and the typical corner the nominal one.
# OpenRCX takes each adjust_rc factor relative to the last one in the session: without a reset the typical file
# came out at 1.00/1.12 of nominal, and a later extraction in the same session scaled the slow corner by 1.12/0.88.
# The factor therefore goes back to 1 after each corner's file is written, so every corner and every extraction in
# a session starts from nominal.
set extraction_scale {slow 1.12 typ 1.00 fast 0.88}

proc extract_and_report {name when} {
  set build $::build
  foreach {corner scale} $::extraction_scale {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/$name.$corner.spef
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.$corner.spef
  }

  set timing $build/${name}_timing.rpt
  report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $timing
  report_checks -scenes fast -path_delay min -group_path_count 10 -fields {slew cap fanout} >> $timing
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene
  }
  report_clock_slack $when
}
