# Top: clk_lane trunk along the south margin

# The only clk_lane sinks at the top are the four partitions' clk_lane pins, on their south edges, and the port
# sits at the centre of the die's south edge. The tree builder reaches them with 1.5 mm wires from a buffer beside
# the port, since no cell can sit inside a partition. Its tree is replaced by a symmetric one in the rows of the
# south margin: the port drives a root buffer, which drives one branch point between lanes 0 and 1 and one between
# lanes 2 and 3, and each branch point drives its two partitions. Every segment has a buffer at its middle, so every
# partition is five buffers from the port over the same length of wire.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set port_net [[$block findBTerm clk_lane] getNet]

# The tree builder's buffers
set tree_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

# Partition pins, west to east
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dptrg_lane"} {
    set iterm [$inst findITerm clk_lane]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
if {[llength $sinks] != 4} {
  utl::error FLW 190 "Expected four partition clk_lane pins, found [llength $sinks]."
}

# Old tree removed, partition pins back on the port's net
foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
}
foreach inst $tree_buffers {
  set output_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL" && $output_net ne $port_net && [llength [$output_net getITerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}

# New tree
set trunk_y [ord::microns_to_dbu 11.34]
proc place_buffer {name master x net_in} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] $::trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $block ${name}_net]
  $net_out setSigType CLOCK
  [$inst findITerm X] connect $net_out
  return $net_out
}

set port_x [[[$block findBTerm clk_lane] getBBox] xCenter]
set root_net [place_buffer clk_lane_root $root_master $port_x $port_net]
foreach side {west east} pair [list [lrange $sinks 0 1] [lrange $sinks 2 3]] {
  set branch_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set trunk_net [place_buffer clk_lane_${side}_trunk $buffer_master [expr {($port_x + $branch_x) / 2}] $root_net]
  set branch_net [place_buffer clk_lane_${side}_branch $buffer_master $branch_x $trunk_net]
  foreach sink $pair index {0 1} {
    lassign $sink x y iterm
    set name clk_lane_${side}_$index
    set middle_net [place_buffer ${name}_middle $buffer_master [expr {($branch_x + $x) / 2}] $branch_net]
    set leaf_net [place_buffer ${name}_leaf $buffer_master $x $middle_net]
    $iterm connect $leaf_net
  }
}
utl::info FLW 191 "Replaced the clk_lane tree of [llength $tree_buffers] buffers by a trunk of 13 along the south margin."

# clk_core at the partitions' pins
# The tree builder balances the partitions' clk_core pins with the top's registers by the insertion delay that it
# takes from their timing views, but flat timing of run top-full-first put the partitions' registers 0.45 to 0.6 ns
# earlier than the top's at the slow corner (lanes 2.68 to 3.39 ns, top 3.22 to 3.89 ns), which gave 1.21 ns of skew
# and thousands of hold buffers on the paths from the partitions' read ports into the merge. Each partition pin
# gets a chain of buffers beside it, until its clock arrives LANE_CORE_CLOCK_DELAY later than the latest of the four
# did, so that the four partitions arrive together and centred on the top's registers.
set lane_delay [expr {[info exists ::env(LANE_CORE_CLOCK_DELAY)] ? $::env(LANE_CORE_CLOCK_DELAY) : 0.0}]
if {$lane_delay > 0.0} {
  estimate_parasitics -placement
  set core_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dptrg_lane"} {
      lappend core_pins [$inst findITerm clk_core]
    }
  }
  proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[lmap iterm $core_pins {pin_arrival $iterm}]]
  set target [expr {$latest + $lane_delay}]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  foreach iterm $core_pins {
    set lane [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set before [pin_arrival $iterm]
    set count 0
    while {[pin_arrival $iterm] < $target && $count < 16} {
      set net_in [$iterm getNet]
      $iterm disconnect
      set name ${lane}_core_delay_$count
      set inst [odb::dbInst_create $block $delay_master $name]
      $inst setLocation [expr {int($x)}] [expr {int($y) + [ord::microns_to_dbu 5.0]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net_in
      set net_out [odb::dbNet_create $block ${name}_net]
      $net_out setSigType CLOCK
      [$inst findITerm X] connect $net_out
      $iterm connect $net_out
      estimate_parasitics -placement
      incr count
      incr added
    }
    utl::info FLW 192 [format "%s clk_core: %d delay buffers, arrival %.3f to %.3f ns (target %.3f ns)." \
      $lane $count $before [pin_arrival $iterm] $target]
  }
}
