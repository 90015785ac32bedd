# Top: registers at the macros' read pins

# A macro's read data is valid 5.5 ns after its clock at the slow corner, so the registers that take it must sit at
# its pins. Timing-driven placement put the AUX log's read registers 2 mm west, towards the host configuration,
# and they missed setup by 2.35 ns at the global route after the trees (run top-trial-tree-groute). Each register
# whose data input a macro output drives, and that lies more than 150 um from that pin, is moved to the pin.
# Moving every such register, the capture's 128 too, raised the overflow after the trees from 2,090 to 2,726.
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
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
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
