# Top: the registers behind a clock gate, shared by the tree stage (flow/top_cts.tcl) and the ECO round
# (flow/top_eco.tcl)

# The clock pins of the registers that a gate's GCLK reaches through buffers
proc clock_gate_registers {gate} {
  return [buffered_registers [[$gate findITerm GCLK] getNet]]
}

# The clock pins of the registers that a clock net reaches through buffers, not through clock gates
proc buffered_registers {root_net} {
  set registers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm Q] ne "NULL"} {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $registers
}

# The top's clock gates with their registers, {gate {clock pin ...}} for each gate that reaches a register, and
# the slow corner's late arrivals at the clk_core registers behind no gate (the partitions left out), sorted
proc gates_and_free_arrivals {} {
  set gates {}
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set registers [clock_gate_registers $inst]
      if {[llength $registers] > 0} {
        lappend gates [list $inst $registers]
        foreach pin $registers {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free [get_property $pin arrival_max_rise]
    }
  }
  return [list $gates [lsort -real $free]]
}
