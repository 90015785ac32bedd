# Clock tree synthesis with timing repair on the propagated clocks

source flow/load.tcl
load_checkpoint groute

# Clock latency and skew at both corners, and the worst clock slew at register and macro clock pins
proc report_clock_tree {when} {
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [all_registers -clock_pins -clock $clock] $macro_pins] {
      if {[lsearch [get_property $pin clocks] $clock] < 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    utl::info FLW 160 [format "%s, %s: worst clock pin slew %.3f ns at %s." $when [get_name $clock] $worst $worst_pin]
  }
}

# Tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most 8 sinks and long trunks get
# a buffer every CTS_BUFFER_DISTANCE um, which each level sets. The clock gates are sinks of the top tree and each
# drives a small tree of its own. Macro and partition clock pins are clustered only within 100 um: the default
# joins the top's partitions, 800 um apart, under one buffer, whose wires gave 1.7 ns of slew at a partition's
# clk_lane pin. The macro tree is balanced against the partitions' insertion delay, which their timing views give.
# Left to choose, the builder took the root's sg13g2_buf_16 for every branch and leaf: 1,803 of them on the top,
# 87,000 um2 in its densest strip. There, CTS_TREE_BUFFER and CTS_LEAF_BUFFER set sg13g2_buf_8 branches and
# sg13g2_buf_4 leaves of eight sinks, which gave 56,000 um2 on the same placement (run top-trial-tree-order). The
# lane keeps the builder's choice: its sg13g2_buf_4 leaves left a register at 206 ps of clock slew at the typical
# corner, against 150 ps (run lane-routed-sixth).
set_routing_layers -signal Metal2-$::env(TOP_ROUTING_LAYER) -clock Metal2-$::env(TOP_ROUTING_LAYER)
repair_clock_inverters
set buffer_options {}
if {$::env(CTS_TREE_BUFFER) ne ""} {
  lappend buffer_options -tree_buf $::env(CTS_TREE_BUFFER)
}
if {$::env(CTS_LEAF_BUFFER) ne ""} {
  lappend buffer_options -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
}
clock_tree_synthesis {*}$buffer_options \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets
report_cts
detailed_placement

# A sg13g2_buf_8 at the centre of some of a tree net's loads, driving them: clkbuf_NAME on clknet_NAME
proc buffer_loads_at_centre {net iterms name} {
  lassign [centre $iterms] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location $location \
    -buffer_name clkbuf_$name -net_name clknet_$name
}

# Registers far from their clock buffer
# The tree builder hangs some registers on branch nets far from the branch's buffer (a trial lane with scaled
# estimates had read data registers 515 to 649 um from theirs and 287 ps of clock slew at the typical corner), and
# legalization leaves some leaf buffers 150 to 250 um from their registers (489 such registers on the top of run
# top-full-second). The registers that a tree net reaches farther than 150 um from its driver get a buffer of their
# own at their centre.
proc buffer_far_registers {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set tree_buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend tree_buffers $inst
    }
  }
  set groups 0
  set registers 0
  foreach inst $tree_buffers {
    set output [$inst findITerm X]
    set net [$output getNet]
    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load findITerm CLK] eq "NULL" || [$load findITerm Q] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    buffer_loads_at_centre $net $far far_$groups
    incr groups
    incr registers [llength $far]
  }
  utl::info FLW 162 "Buffered $registers registers far from their clock buffers in $groups groups."
}
buffer_far_registers 150.0
detailed_placement

# Changes of the level's own
source flow/${level}_cts.tcl
detailed_placement

# Scan chains along the tree
source flow/scan.tcl
source flow/scan_reorder.tcl
reorder_scan_chains $::env(SCAN_CHAINS)

# Scan links across the lane's macro band
# The placement stage buffers the nets that cross the band, but the reordered chains make new links, and a link
# across it is estimated straight over the macros while it is routed round them. In run lane-routed-eighth seven
# links crossed the band, and one (u_write.write_data[21] to u_descramble.descrambled[21]) drove 406.9 fF against
# 300 fF at the slow corner once routed. They get the placement stage's repeaters, before the repair below.
if {[file exists flow/${level}_band.tcl]} {
  source flow/${level}_band.tcl
  utl::info FLW 224 "Buffered [buffer_band_crossings scan_band] scan links across the macro band."
}
detailed_placement
estimate_parasitics -placement
report_clock_tree "tree built"

# Port budgets on the built tree
# The constraints are read again now that the tree exists, so the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_constraints func
report_clock_slack "before repair"

# Timing repair at both corners
repair_design
repair_timing -setup -setup_margin 0.05 -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added by the tree and repair
global_connect

# Reports
set timing $build/cts_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -fields {slew cap fanout} >> $timing
report_clock_skew -setup -scenes slow >> $timing
report_clock_skew -hold -scenes fast >> $timing
report_tns -max
report_tns -min
report_design_area
report_clock_tree "after repair"
report_clock_slack "after repair"

write_checkpoint cts
