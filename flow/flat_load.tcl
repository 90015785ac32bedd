# Flat session in OpenSTA: one mode at one corner, both levels' routed netlists and parasitics

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_build $::env(FLAT_TOP_BUILD)
set lane_build $::env(FLAT_LANE_BUILD)
set out $::env(FLAT_OUT)

source flow/sta_read.tcl

# Timing views
set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_checked "Liberty" {
  read_liberty [need_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib]
  foreach macro $srams {
    read_liberty [need_file $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corner $corner].lib]
  }
}

# Netlists
# The top's netlist instantiates the partition as a module that only the partition's netlist defines, so the
# copies link as hierarchical instances.
set netlists [list $lane_build/final.v]
if {$design eq "dptrg_top"} {
  lappend netlists $top_build/final.v
}
read_checked "netlists" {
  foreach netlist $netlists {
    read_verilog [need_file $netlist]
  }
  link_design $design
}

set copies {}
foreach instance [get_cells * -filter "ref_name == dptrg_lane"] {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] links as a leaf cell, not as the partition's netlist"
  }
  lappend copies [get_full_name $instance]
}
if {$design eq "dptrg_top" && [llength $copies] != 4} {
  error "found [llength $copies] copies of dptrg_lane, not 4"
}

# Constraints
# The level's hand-off constraints for this mode and corner (flow/view_sdc.tcl), whose port budgets are written out
# as figures counted from the clock arrivals that sign-off of the level alone used. Sourcing the level's own
# constraints here instead evaluated their budget references flat, where the mean clock arrival takes in the
# partitions' registers: clk_lane, which reaches no register of the top's own, then counted from the partitions'
# registers (about 2.1 ns after its port at the slow corner) instead of from its port, and the hold delay that the top
# adds on the lane buses for sign-off's reference read as a setup miss of -0.408 ns top to partition in run
# top-full-fifth, which no user of the hand-off constraints sees. That difference of references is listed among the
# known weaknesses; the budgets themselves are the same figures.
set ::clock_tree_built 1
set own_build [expr {$design eq "dptrg_top" ? $top_build : $lane_build}]
set level_sdc $own_build/routed/$design.$mode.$corner.sdc

# The top's bound on the partitions' reset pins ends at a leaf pin of the partition's view. Flat, that pin is a
# hierarchical one and no endpoint, and the bound from the reset ports covers the whole path to the partition's
# synchronizers instead.
read_checked $level_sdc {
  source [need_file $level_sdc]
} {{Warning 1551: .*'u_lane[0-3]/rst_(core|lane)_n' is not a valid endpoint}}

# Crossings inside the partitions
# The top's constraints see each partition through its Liberty view, so they hold no bound for the partition's
# own crossings. These are the partition's bounds for its pointer and reset synchronizers, in both modes. Only the
# partitions hold both clocks. The raw reset ports also reach both, and the top's constraints already give them
# the same bound.
if {[llength $copies] > 0} {
  read_checked "partition crossings" {
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks clk_core]
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lane]
    set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lane]
  }
}

# The two clocks are unrelated, and every path between them has a bound of its own, so OpenSTA's search for a
# common period finds none and has no use.
suppress_msg 1010

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Parasitics
# Read once, after the constraints, so that the port loads that they set are timed with them; the constraints ask
# for no timing. A second read of the same files before any timing had been done added each net's capacitance to
# what was there (a partition net's 0.230 pF read 0.432 pF). Each copy of the partition takes the partition's own
# parasitics under its instance name. The files are already scaled for their corner.
proc read_parasitics {} {
  set own_build [expr {$::design eq "dptrg_top" ? $::top_build : $::lane_build}]
  read_checked "parasitics" {
    read_spef [need_file $own_build/final.$::corner.spef]
    foreach copy $::copies {
      read_spef -path $copy [need_file $::lane_build/final.$::corner.spef]
    }
  }
}
read_parasitics

# Annotation
# A driver that no pin loads has no parasitics in any file (unused outputs, clock tree dummy loads), so only
# loaded drivers count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "can't read the annotation report:\n$annotation"
}
set unannotated_loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "annotation report names $name, which is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unannotated_loaded $name
  }
}
puts [format "Parasitics: %d unannotated drivers, %d of them loaded, %d partially annotated." \
  $unannotated [llength $unannotated_loaded] $partial]
if {[llength $unannotated_loaded] > 0 || $partial > 0} {
  error "unannotated loaded drivers: [lrange $unannotated_loaded 0 19]"
}

