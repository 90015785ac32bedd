# Top: the registers behind a clock gate, shared by the tree stage (flow/top_cts.tcl) and the ECO round
# (flow/top_eco.tcl)

# The clock pins of the registers that a gate's GCLK reaches through buffers
proc clock_gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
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
