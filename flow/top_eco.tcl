# Top: clock arrivals balanced on extracted parasitics, then electrical and hold repair

# Route guides cut into pieces before every detailed route of the round's rerouting
source flow/top_detailed.tcl

# The partitions' clk_core pins
# The tree stage delays each partition's clk_core pin by a chain of sg13g2_buf_4 beside it until its estimated
# arrival is LANE_CORE_CLOCK_DELAY after the latest of the four (flow/top_cts.tcl), but the routed clock wires
# differ from the estimate: in run top-full-third the four partitions' first registers took their clock between
# 3.560 and 3.717 ns at the slow corner, and that 0.157 ns with the partition's own spread of 0.614 ns made the
# skew across levels 0.771 ns against 0.7 ns. Here each chain's buffers take, by one swap or a pair at a time, the
# buffer or delay cell that brings the pin's extracted arrival nearest a target 40 ps after the latest pin's,
# without passing the target by more than 10 ps: the partitions' first registers then take their clock with the top's
# earliest (3.70 ns mid-arrival at the slow corner in run top-full-fourth, against 3.64 ns for the earliest
# partition), which leaves the top's latest gated registers (4.34 ns) within the 0.7 ns of skew across levels
# with margin. The buffer that drives the pin keeps its size: in run top-full-fourth a sg13g2_buf_2 there doubled the
# pin's slew to 0.40 ns and put that partition's registers 50 ps after the others', though its pin had arrived
# 20 ps before theirs. A weaker buffer is no slower here, since the chain's buffers drive one input each (a
# sg13g2_buf_1 for a sg13g2_buf_4 took lane 1's pin 23 ps earlier on run top-full-fourth's finished top), so the
# delay cells serve as the slower steps. No net is added, so every wire keeps its extracted parasitics.
proc partition_clock_arrival {lane} {
  return [get_property [get_pins $lane/clk_core] arrival_max_rise]
}

# Arrival at a partition's pin after a set of swaps {instance master ...}; the swaps are undone
proc partition_swap_trial {lane swaps} {
  set undo {}
  foreach {inst master} $swaps {
    lappend undo $inst [[$inst getMaster] getName]
    replace_cell [$inst getName] $master
  }
  set arrival [partition_clock_arrival $lane]
  foreach {master inst} [lreverse $undo] {
    replace_cell [$inst getName] $master
  }
  return $arrival
}

proc balance_partition_clocks {} {
  # Arrivals are read as properties only on updated timing.
  report_worst_slack -max
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dptrg_lane"} {
      lappend lanes [$inst getName]
    }
  }
  set before [lmap lane $lanes {partition_clock_arrival $lane}]
  set target [expr {[tcl::mathfunc::max {*}$before] + 0.040}]
  set chain_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set driver_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set swapped 0
  # The partitions share the tree above their chains, so each is taken again once the others have moved.
  foreach pass {1 2} {
    foreach lane $lanes {
      set options {}
      set pin_net [[[$block findInst $lane] findITerm clk_core] getNet]
      foreach inst [$block getInsts] {
        if {![string match ${lane}_core_delay_* [$inst getName]]} {
          continue
        }
        set masters [expr {[[$inst findITerm X] getNet] eq $pin_net ? $driver_masters : $chain_masters}]
        foreach master $masters {
          if {$master ne [[$inst getMaster] getName]} {
            lappend options [list $inst $master]
          }
        }
      }
      while {1} {
        set best_error [expr {abs($target - [partition_clock_arrival $lane])}]
        set best {}
        # One swap, else two: one delay cell takes about 90 ps and a buffer for another sg13g2_buf_4 gives back
        # about 25 ps, so the finer steps need a pair.
        foreach size {1 2} {
          foreach first $options {
            foreach second [expr {$size == 1 ? [list {}] : $options}] {
              if {$second ne {} && [lindex $second 0] eq [lindex $first 0]} {
                continue
              }
              set swaps [concat $first $second]
              set trial [partition_swap_trial $lane $swaps]
              if {$trial <= $target + 0.010 && abs($target - $trial) < $best_error - 0.001} {
                set best_error [expr {abs($target - $trial)}]
                set best $swaps
              }
            }
          }
          if {$best ne ""} {
            break
          }
        }
        if {$best eq ""} {
          break
        }
        foreach {inst master} $best {
          replace_cell [$inst getName] $master
          incr swapped
        }
      }
    }
  }
  foreach lane $lanes arrival $before {
    utl::info FLW 245 [format "%s clk_core pin: %.3f to %.3f ns on extracted parasitics (target %.3f ns)." \
      $lane $arrival [partition_clock_arrival $lane] $target]
  }
  utl::info FLW 246 "Swapped $swapped partition clock delay cells."
}

# Clock gates' branches on extracted parasitics
# The tree stage delays each clock gate whose registers arrive early, on placement estimates (flow/top_cts.tcl).
# Once routed, some branches overshoot: in run top-full-fourth the merge's previous-symbol registers
# (u_core.u_merge.u_previous_gate, two delay buffers) took their clock up to 0.3 ns after the latest free register,
# which set clk_core's skew across levels at 0.869 ns. Here, on the slow corner's late arrivals, a gate whose
# registers end after the latest free register loses delay buffers, the one at the gate first, while its registers'
# mean stays within 0.15 ns of the free median; a gate whose registers' mean lies more than 0.08 ns before the free
# median gets one more buffer, kept only if its registers still end before the latest free register.
source flow/top_clock_gates.tcl

# Mean and latest late arrival of a list of clock pins
proc arrival_span {pins} {
  set sum 0.0
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $latest]
}

# The delay buffer that drives a gate's clock pin, or NULL
proc gate_delay_buffer {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  # A prefix, not a pattern: gate names hold escaped brackets.
  if {$driver ne "NULL" && [string first "[$gate getName]_clock_delay_" [[$driver getInst] getName]] == 0} {
    return [$driver getInst]
  }
  return NULL
}

# A clock buffer taken out: its loads move to its input net, and it and its output net are deleted. The resizer's
# remove_buffers stopped here on the incremental global route (GRT-0703).
proc bypass_clock_buffer {buffer} {
  set net_in [[$buffer findITerm A] getNet]
  set net_out [[$buffer findITerm X] getNet]
  foreach iterm [$net_out getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net_in
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net_out
}

# A delay buffer at a gate's clock pin
proc insert_gate_delay_buffer {gate buffer_name} {
  set pin [$gate findITerm CLK]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$pin getNet] getName] \
    -load_pins [get_pins [$gate getName]/CLK] -buffer_name $buffer_name -net_name ${buffer_name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc balance_gate_clocks {} {
  report_worst_slack -max
  set block [ord::get_db_block]
  lassign [gates_and_free_arrivals] gates free
  set median [lindex $free [expr {[llength $free] / 2}]]
  set latest [lindex $free end]
  utl::info FLW 247 [format "%d clock gates, %d free registers, free median %.3f ns, latest %.3f ns (slow, late)." \
    [llength $gates] [llength $free] $median $latest]
  set removed 0
  set added 0
  foreach entry $gates {
    lassign $entry gate registers
    set name [$gate getName]
    lassign [arrival_span $registers] mean last
    set before [format "%.3f/%.3f" $mean $last]
    set changed 0
    while {$last > $latest} {
      set buffer [gate_delay_buffer $gate]
      if {$buffer eq "NULL"} {
        break
      }
      set buffer_name [$buffer getName]
      bypass_clock_buffer $buffer
      report_worst_slack -max
      lassign [arrival_span $registers] trial_mean trial_last
      if {$trial_mean < $median - 0.15} {
        # Too early now: the buffer goes back
        insert_gate_delay_buffer $gate $buffer_name
        report_worst_slack -max
        break
      }
      incr removed
      incr changed -1
      set mean $trial_mean
      set last $trial_last
    }
    if {$changed == 0 && $mean < $median - 0.08} {
      set count 1
      while {[$block findInst ${name}_clock_delay_$count] ne "NULL"} {
        incr count
      }
      set buffer_name ${name}_clock_delay_$count
      insert_gate_delay_buffer $gate $buffer_name
      report_worst_slack -max
      lassign [arrival_span $registers] trial_mean trial_last
      if {$trial_last > $latest} {
        # The buffer is found as the gate's clock driver: the resizer may name it otherwise.
        bypass_clock_buffer [gate_delay_buffer $gate]
        report_worst_slack -max
      } else {
        incr added
        incr changed
        set mean $trial_mean
        set last $trial_last
      }
    }
    utl::info FLW 248 [format "%s: %+d delay buffers, registers' mean/latest %s to %.3f/%.3f ns." $name $changed \
      $before $mean $last]
  }
  utl::info FLW 249 "Gate clock delay buffers: $removed removed, $added added."
}

# Electrical and hold repair
# Sign-off of run top-full-fourth found slew over its limit on 33 pins (the scan-out gates at the end of long scan
# wires, the AUX log macro's enables, a sg13g2_o21ai_1 into 220 fF on the worst setup path), capacitance over on 7
# (the AUX log's read data registers, which drive the register read-back 2 mm west) and, in shift mode, on 17 more:
# the scan inputs' port buffers, whose nets the functional constraints hold constant, so that no repair had seen
# them. repair_design buffers and sizes these, with the scan inputs' case analysis lifted while it runs. The nets
# that it adds have no parasitics until the round's extraction, and the resizer takes them as bare pins: in a trial
# of this round on run top-full-fourth's finished top it split a fanout with a sg13g2_buf_1 that drove 0.239 pF once
# routed, and setup went from -0.321 to -1.200 ns, so the two weakest buffers are left out while it runs. Placement
# estimates with the extraction read over them did not serve: made before the clock balancing, they stopped the
# resizer on that step's edits by hand (EST-0104); made after it, the round left the worst path's sg13g2_o21ai_1 into
# 224 fF as it was and ended at -0.924 ns. Hold missed by 29 ps at the fast corner at the high capture macro's data
# pins; repair_timing adds delay there. The second round (ECO_ROUNDS) resizes on the first round's extraction.
# The delay cells are left out with the two weakest buffers. The resizer keeps only the buffers of the footprint
# that holds more than half of those not marked dont-use, and takes the one of highest drive resistance for its
# fanout buffers. With every buffer free, the buffers' footprint holds five of eight and the delay cells drop out;
# with sg13g2_buf_1 and sg13g2_buf_2 marked, it holds three of six, every footprint stays, and the fanout buffers
# became sg13g2_dlygate4sd3_1: in run rtl-loss-layout the round split the host's write data bit 21 with two of
# them (2.6 and 2.4 ns), and its extraction read -2.191 ns on that net's paths (report_buffers -filtered shows the
# list for each set of marks).
proc repair_design_lifted {} {
  set scan_inputs [get_ports {scan_in[*]}]
  set left_out [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
  unset_case_analysis $scan_inputs
  set_dont_use $left_out
  # The buffers that the repair may use, into the round's log
  report_buffers -filtered
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $left_out
  set_case_analysis 0 $scan_inputs
  rebuild_timing_graph
}

# The timing graph built again after the repair, with the parasitics that the round started from
# On the top of commit ceb8801 the first search after this round's repair_design (find_timing_paths in
# bypass_setup_hold_delays) stopped with signal 11 in Sdc::isLeafPinClock, reached from dbNetwork::id on a pin that
# the graph still held: twice in the flow, at 10 and at 4 threads, though not in four trial sessions on the same
# database. Building the graph again leaves no vertex of a deleted pin. It also drops the parasitics read from the
# SPEF, which are read again: on that top's finished database the worst setup slack read -0.77 ns before, +0.90 ns
# after the rebuild alone, and -0.77 ns again with the SPEF read back. Nets that the repair added are not in the SPEF
# and stay bare pins, as the resizer took them. The SPEF is the finish stage's, which is the round's only in round 1,
# the one round that calls this.
proc rebuild_timing_graph {} {
  sta::network_changed_non_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/final.$corner.spef
  }
  report_worst_slack -max
}

# Slew and capacitance on the extracted parasitics
# The resizer's own checks in this round estimate each net from the incremental global route, not from the
# extraction, and on run top-full-fourth's finished top they left the worst path's sg13g2_o21ai_1 into 224 fF
# (3.30 ns of slew), the scan mode net (a sg13g2_buf_2 into 0.88 pF across the strip, 3.55 ns at the last scan-out
# gate) and the AUX log macro's enables (0.80 ns against 0.595 ns) as they were. Here the violations as extracted, at
# a slew limit of 90% of Liberty's and with the scan controls' case analysis lifted, are mended one net at a time: a
# macro input pin gets a sg13g2_buf_8 beside it; a buffer or inverter driver goes up to at least the 8x size; an
# input port gets a sg13g2_buf_16 beside it; any other driver gets a sg13g2_buf_8 beside it, which takes all its
# loads.
proc macro_pin {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [[$inst getMaster] isBlock]
}

proc repair_extracted_electrical {tag} {
  set controls [get_ports {scan_en scan_mode scan_in[*]}]
  unset_case_analysis $controls
  set_max_transition [expr {0.9 * 2.507}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set_max_transition 1000 [current_design]
  foreach port $controls {
    set_case_analysis 0 $port
  }
  set block [ord::get_db_block]
  set nets [dict create]
  set macro_loads [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [macro_pin $pin]} {
      dict set macro_loads [get_full_name $pin] $pin
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set sized 0
  set buffered 0
  # The macro pins are taken in name order. Sorted as objects, they came in the order of their memory addresses,
  # which moves with the session's environment and working folder, so the buffers took other names and the
  # incremental route after them differed between builds (run top-trial-eco-repeat).
  foreach name [lsort [dict keys $macro_loads]] {
    set pin [dict get $macro_loads $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${tag}_pin_buffer_$buffered -net_name eco${tag}_pin_net_$buffered
    incr buffered
  }
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      # An input port's net: a buffer beside the port takes all its loads. In run top-full-fifth the scan mode
      # port's own net (37 loads, 0.82 pF) kept 2.765 ns of slew, which this step had skipped.
      set bterm [lindex [$net getBTerms] 0]
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      set box [$bterm getBBox]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name eco${tag}_port_buffer_$buffered -net_name eco${tag}_port_net_$buffered
      incr buffered
      continue
    }
    if {$driver eq "NULL" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
      if {$size < 16} {
        replace_cell [$inst getName] sg13g2_${kind}_[expr {$size < 8 ? 8 : 16}]
        incr sized
      }
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${tag}_driver_buffer_$buffered -net_name eco${tag}_driver_net_$buffered
    incr buffered
  }
  utl::info FLW 250 "Extracted slew and capacitance: $sized drivers resized, $buffered buffers added."
}

# Weak drivers on long wires of paths that miss setup
# The register read-back's stage word is an AND-OR tree across the strip. On run top-full-fifth's database after a
# third ECO round its worst bit (slack -0.126 ns) ended in a sg13g2_nand4_1 that drove 66 fF of extracted wire at
# 1.20 ns of slew and 1.26 ns of delay. The library has no larger nand4, a22oi or a221oi, so the round's resizing
# cannot help there, and the resizer's own buffering stays off in this round because the nets it adds have no
# parasitics. Here each path that ends within 0.05 ns of its clock at the slow corner is walked back to its launch:
# a logic cell on it (no buffer, inverter, delay cell, register or macro) whose output slew exceeds 0.9 ns gets a
# sg13g2_buf_8 beside it that takes all its loads, so that the weak cell drives a short wire. The round's reroute
# and extraction then time the new nets.
proc buffer_slow_setup_drivers {tag} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
        # The launch: the rest of the path is its clock
        break
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        continue
      }
      if {[get_property $pin slew_max] > 0.9} {
        dict set drivers [get_full_name $pin] [format "%.3f" [get_property $pin slew_max]]
      }
    }
  }
  set buffered 0
  dict for {name slew} $drivers {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    utl::info FLW 252 "Setup: $name drives [llength $loads] load pins at $slew ns of slew; a buffer takes them."
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${tag}_setup_buffer_$buffered -net_name eco${tag}_setup_net_$buffered
    incr buffered
  }
  utl::info FLW 253 "Setup: [llength $ends] endpoints within 0.05 ns, $buffered weak drivers buffered."
}

# Hold delay cells on setup paths
# Hold repair puts its delay cells (sg13g2_dlygate*, 0.6 to 0.8 ns each at the slow corner) where a path needed them
# at the time, and later stages can leave them on paths that now miss setup while their loads have hold to spare: on
# run rtl-paced-layout's routing stage the worst path on the global route (-1.917 ns) passed two of them, 1.55 ns in
# all. Here each path that ends within 0.05 ns of its clock at the slow corner is walked back to its launch: a load
# pin behind a run of delay cells moves to the net that drives the run when its hold slack, less the run's delay at
# the fast corner, stays at 0.10 ns or more. The other loads stay behind the delay cells, and a delay cell left
# without a load is deleted. Buffers that hold repair added (hold*) stay, since they also drive long wires. The
# round's reroute and extraction then time the changed nets, and its hold repair follows. On that run's top after
# the trees, on placement estimates, the step moved 7 loads and took the total negative slack from -15.60 to
# -14.65 ns with hold unchanged.
proc hold_delay_cell {inst} {
  return [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]
}
proc bypass_setup_hold_delays {tag} {
  set moves [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05]
  foreach path_end $ends {
    # The path's pins run from the endpoint back to the clock source.
    set load ""
    set in_run 0
    foreach pin [[$path_end path] pins] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || [catch {sta::sta_to_db_inst $cell} inst]} {
        break
      }
      set delay [hold_delay_cell $inst]
      if {[get_property $pin direction] eq "input"} {
        if {!$delay} {
          set load $pin
          set in_run 0
        }
      } elseif {$delay} {
        set in_run [expr {$load ne ""}]
      } else {
        if {$in_run} {
          dict set moves [get_full_name $load] [get_full_name $pin]
        }
        set in_run 0
        set load ""
        if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL"} {
          # The launch: the rest of the path is its clock
          break
        }
      }
    }
  }
  set moved 0
  set deleted 0
  dict for {name root} $moves {
    set load_pin [get_pins $name]
    set root_pin [get_pins $root]
    set run [expr {[get_property $load_pin arrival_min_rise] - [get_property $root_pin arrival_min_rise]}]
    set hold [get_property $load_pin slack_min]
    if {$hold - $run < 0.10} {
      continue
    }
    set iterm [sta::sta_to_db_pin $load_pin]
    set net [$iterm getNet]
    set root_net [[sta::sta_to_db_pin $root_pin] getNet]
    $iterm disconnect
    $iterm connect $root_net
    incr moved
    # Delay cells left without a load go, back towards the root
    while {$net ne $root_net} {
      set sinks 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
      set driver [$net getFirstOutput]
      if {$sinks > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![hold_delay_cell [$driver getInst]]} {
        break
      }
      set cell [$driver getInst]
      set next [[$cell findITerm A] getNet]
      foreach i [$cell getITerms] {
        $i disconnect
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr deleted
      set net $next
    }
  }
  utl::info FLW 255 "Setup: [llength $ends] endpoints within 0.05 ns, [dict size $moves] loads behind hold delay cells,\
    $moved moved ahead of them, $deleted delay cells left without a load deleted."
}

# Hold margin on the partitions' outputs
# The partition's timing view reads hold on the paths from its outputs into the top's registers better than flat
# timing of both netlists does: in run top-full-fifth, u_lane3/u_read.rd_hits[5] to u_core.u_merge.hits_q[101] had
# +0.040 ns at the top alone and -0.008 ns flat at the fast corner. While the round repairs hold, those registers'
# clock pins (440 on that database, reached from the partitions' outputs through buffers, inverters or delay cells)
# take a hold uncertainty of 0.10 ns instead of the constraints' 0.05 ns, which leaves that gap inside the repair's
# margin; the pins' own uncertainty is removed afterwards.
# The clock pins of the top's registers that a partition's output reaches through buffers, inverters or delay
# cells alone
proc partition_fed_register_clocks {} {
  set clocks {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */[[$inst getMaster] getName]]] > 0
        && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend clocks [get_pins [$inst getName]/CLK]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Clock-pin slew
# The tree stage's leaves are sg13g2_buf_4 (flow/cts.tcl). In run release-1.2 one leaf of the merge's previous-word
# registers left its eight registers at 153.16 ps of clock slew at the typical corner against sign-off's 150 ps; the
# same leaf read 0.225 ns at the slow corner on the tree stage's estimates, and no other register pin passed
# 0.20 ns. Here a leaf buffer whose registers take more than 0.20 ns at the slow corner on the extraction goes to
# sg13g2_buf_8. The partitions' clock pins keep their delay chains, which balance_partition_clocks sizes.
proc size_slow_clock_leaves {} {
  report_worst_slack -max
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.20} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
      dict set leaves [$inst getName] [format "%.3f" [get_property $pin slew_max]]
    }
  }
  dict for {name slew} $leaves {
    replace_cell $name sg13g2_buf_8
    utl::info FLW 271 "Clock leaf $name: $slew ns of clock-pin slew at the slow corner, now sg13g2_buf_8."
  }
}

# The round's steps: the clocks and the resizer's repair in the first, the hold delay cells on setup paths, the
# extracted electrical repair, the weak setup drivers and hold in each
if {$round == 1} {
  balance_partition_clocks
  balance_gate_clocks
  size_slow_clock_leaves
  repair_design_lifted
}
bypass_setup_hold_delays $round
repair_extracted_electrical $round
buffer_slow_setup_drivers $round
set partition_fed [partition_fed_register_clocks]
set_clock_uncertainty -hold 0.10 $partition_fed
utl::info FLW 254 "Hold: [llength $partition_fed] registers fed from the partitions repaired with 0.10 ns of uncertainty."
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $partition_fed
report_clock_slack "level repairs, round $round"
