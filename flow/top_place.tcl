# Top: registers at the macros' read pins

# A macro's read data is valid 5.5 ns after its clock at the slow corner, so the registers that take it must sit at
# its pins. Timing-driven placement put the AUX log's read registers 2 mm west, towards the host configuration,
# and they missed setup by 2.35 ns at the global route after the trees (run top-trial-tree-groute). Each register
# whose data input a macro output drives is moved under that pin, below the macro's halo; legalization follows.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set moved 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set bottom [[$macro getBBox] yMin]
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    foreach iterm [$net getITerms] {
      set register [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL"} {
        continue
      }
      set master [$register getMaster]
      $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$bottom - $halo - 2 * [$master getHeight]}]
      incr moved
    }
  }
}
utl::info FLW 148 "Moved $moved registers to the read pins of their macros."
