# Top: registers at the macros' read pins

# A macro's read data is valid 5.5 ns after its clock at the slow corner, so the registers that take it must sit at
# its pins. Timing-driven placement put the AUX log's read registers 2 mm west, towards the host configuration,
# and they missed setup by 2.35 ns at the global route after the trees (run top-trial-tree-groute). Each register
# whose data input a macro output drives, and that lies more than 150 um from that pin, is moved to the pin.
# Moving every such register, the capture's 128 too, raised the overflow after the trees from 2,090 to 2,726.
# Timing-driven global placement leaves buffers on some macro outputs, and a register behind one is not moved: the
# AUX log's read_data[26] stayed 1.06 mm from its macro behind two (-1.19 ns at the tree stage of the first build
# of release 1.2's floorplan; 8 registers up to 670 um away in run release-1.0). A chain of buffers from a macro
# output to one register's data input goes first.
# The input pins that a net drives
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc unbuffer_read_registers {} {
  set block [ord::get_db_block]
  set names {}
  foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    foreach output [$macro getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [net_loads $net]
      set chain {}
      while {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        lappend chain [$buffer getName]
        set loads [net_loads [[$buffer findITerm X] getNet]]
      }
      if {[llength $chain] > 0 && [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        lappend names {*}$chain
      }
    }
  }
  # remove_buffers with no names takes out every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 269 "Removed [llength $names] buffers between macro outputs and their read registers."
}
unbuffer_read_registers
move_read_registers 150.0

# Tie cells beside their loads
# Tie cells are made one per load before global placement, so a tie cell stays where its load was placed first.
# The read registers moved above left theirs up to 2 mm behind: in run top-full-third the tie cell of the AUX log's
# read_data[3] reset pin sat 666 um west of its register, and its 2-pin net was routed over 8.5 mm round the
# partitions' row with 1.54 pF and 5.17 ns of slew at the register. Each tie cell farther than 20 um from the only
# pin it drives moves beside that pin; legalization follows.
proc move_tie_cells {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [net_loads $net]
      if {[llength $loads] != 1} {
        continue
      }
      lassign [[lindex $loads 0] getAvgXY] found x y
      lassign [$inst getLocation] tie_x tie_y
      if {abs($tie_x - $x) + abs($tie_y - $y) <= $limit} {
        continue
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 240 "Moved $moved tie cells beside their loads."
}
move_tie_cells 20.0

# Register file clock trunk
# The register read-back launches from the register file's free registers and captures behind its read gate. The
# tree builder put the free registers on its register tree and the clock gates on its macro tree, which part at the
# clock port, so the read-back's worst path had no common clock path and on-chip variation took about 0.4 ns of it
# (run release-1.0). One buffer at the centre of the register file's clock pins drives them all, clock gates and
# free registers, so that the tree builder builds their trees below it and both ends of the read-back share it.
proc insert_register_file_trunk {prefix} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk_core] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match $prefix [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 263 "No clk_core pin of $prefix on the clock port's net."
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] register_file_trunk]
  lassign [centre $sinks] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $port_net
  set net [odb::dbNet_create $block register_file_trunk_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set gates 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  utl::info FLW 264 [format "Register file trunk at %.1f, %.1f um drives %d clock gates and %d registers." \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $gates [expr {[llength $sinks] - $gates}]]
}
insert_register_file_trunk u_top_regs.*
