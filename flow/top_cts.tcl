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

# A buffer inserted before a clock pin, at a point in database units: NAME on its output net NAME_net
proc insert_clock_buffer {iterm master name x y} {
  set block [ord::get_db_block]
  set net_in [$iterm getNet]
  $iterm disconnect
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $block ${name}_net]
  $net_out setSigType CLOCK
  [$inst findITerm X] connect $net_out
  $iterm connect $net_out
}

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
      insert_clock_buffer $iterm $delay_master ${lane}_core_delay_$count $x [expr {$y + [ord::microns_to_dbu 5.0]}]
      estimate_parasitics -placement
      incr count
      incr added
    }
    utl::info FLW 192 [format "%s clk_core: %d delay buffers, arrival %.3f to %.3f ns (target %.3f ns)." \
      $lane $count $before [pin_arrival $iterm] $target]
  }
}

# Far registers by neighbourhood
# The tree stage gives all the registers that a tree net reaches far from its buffer one buffer at their centre,
# even when they lie far apart: in run top-full-third one such buffer drove three AUX decoder registers at 1,700 um
# and one at 3,124 um over 1.56 mm of wire, and nine registers took 239 ps of clock slew at the typical corner
# against 150 ps. The registers of each such net that lie farther than 100 um from its buffer are grouped by
# neighbourhood, each group within 100 um of its first register, and each group gets a buffer at its centre.
proc split_far_groups {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set groups 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_far_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $x $y $iterm]
      }
    }
    set far [lsort -integer -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry x y iterm
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
          lappend group $iterm
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      buffer_loads_at_centre $net $group near_$groups
      incr groups
    }
  }
  utl::info FLW 244 "Buffered far groups of registers on far-register clock nets in $groups groups."
}
split_far_groups 100.0

# Gated branches at the free registers' insertion delay
# The tree builder takes each clock gate as a sink of the branch that also reaches the macros and the partitions,
# with the gate's own tree as its insertion delay, and its registers came out earlier than the free ones: in run
# top-full-third the register read-back's capture registers (u_top_regs.u_read_gate) took their clock 0.67 ns
# before the registers that launch into them, and the top's registers spread over 0.642 ns, which was the worst
# setup path and most of clk_core's skew across levels. Each gate whose registers arrive on average more than
# 40 ps before the free registers' median gets buffers at its clock input, one per round, until they do not.
source flow/top_clock_gates.tcl

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register file trunk at the free registers' insertion delay
# The tree builder takes the trunk's input as one sink of the port's tree, like a clock gate's, and its registers
# came out early against the other free registers. Buffers at the trunk's input delay everything below it, so both
# ends of the read-back still share them, until the trunk's free registers arrive on average within 40 ps of the
# other free registers' median.
set trunk [$block findInst register_file_trunk]
if {$trunk eq "NULL"} {
  utl::error FLW 265 "No register file trunk."
}
estimate_parasitics -placement
set trunk_registers [buffered_registers [[$trunk findITerm X] getNet]]
lassign [gates_and_free_arrivals] gates free
set excluded [dict create]
foreach pin $trunk_registers {
  dict set excluded [get_full_name $pin] 1
}
foreach entry $gates {
  foreach pin [lindex $entry 1] {
    dict set excluded [get_full_name $pin] 1
  }
}
set others {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  if {[dict exists $excluded [get_full_name $pin]] \
      || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  lappend others [get_property $pin arrival_max_rise]
}
set others [lsort -real $others]
set trunk_target [expr {[lindex $others [expr {[llength $others] / 2}]] - 0.04}]
set trunk_before [mean_arrival $trunk_registers]
set trunk_buffers 0
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
while {[mean_arrival $trunk_registers] < $trunk_target && $trunk_buffers < 24} {
  set input [$trunk findITerm A]
  lassign [$input getAvgXY] found x y
  insert_clock_buffer $input $trunk_master register_file_trunk_delay_$trunk_buffers $x $y
  incr trunk_buffers
  estimate_parasitics -placement
}
utl::info FLW 266 [format "Register file trunk: %d registers, %d delay buffers, mean arrival %.3f to %.3f ns (free registers elsewhere: median %.3f ns)." \
  [llength $trunk_registers] $trunk_buffers $trunk_before [mean_arrival $trunk_registers] [expr {$trunk_target + 0.04}]]

lassign [gates_and_free_arrivals] gates free
set gated 0
foreach entry $gates {
  incr gated [llength [lindex $entry 1]]
}
set target [expr {[lindex $free [expr {[llength $free] / 2}]] - 0.04}]
utl::info FLW 241 [format "%d clock gates, %d gated and %d free registers, free median %.3f ns." \
  [llength $gates] $gated [llength $free] [expr {$target + 0.04}]]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set delayed [dict create]
set before [dict create]
foreach round {0 1 2 3 4 5 6 7 8 9 10 11} {
  set added 0
  foreach entry $gates {
    lassign $entry gate registers
    set mean [mean_arrival $registers]
    if {$round == 0} {
      dict set before [$gate getName] $mean
    }
    if {$mean >= $target} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    dict incr delayed [$gate getName]
    insert_clock_buffer $clock_pin $delay_master [$gate getName]_clock_delay_[dict get $delayed [$gate getName]] $x $y
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
set buffers 0
foreach entry $gates {
  lassign $entry gate registers
  set name [$gate getName]
  if {[dict exists $delayed $name]} {
    incr buffers [dict get $delayed $name]
    utl::info FLW 242 [format "%s: %d delay buffers, mean register arrival %.3f to %.3f ns." $name \
      [dict get $delayed $name] [dict get $before $name] [mean_arrival $registers]]
  }
}
utl::info FLW 243 "Delayed [dict size $delayed] clock gates with $buffers buffers."
