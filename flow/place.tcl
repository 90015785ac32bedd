# Placement: global, scan stitching, repair and detailed

source flow/load.tcl
source flow/scan.tcl
load_checkpoint pdn

# Buffer chains of timing repair
# Each buffer that repair named rebuffer* and that drives or is driven by another such buffer is removed. The list
# is never empty when remove_buffers is called, since without arguments it removes every buffer.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set chained 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [string match rebuffer* $neighbour]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      lappend names $name
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 173 "Removed [llength $names] chained repair buffers."
}

# Registers at macro read pins
# Each register whose data input a macro output drives, and that lies farther than the limit from that pin, is
# moved just outside the macro's halo at the pin, on the side of the macro edge that the pin lies on.
# Legalization follows.
proc move_read_registers {limit_um} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 10.0]
  set limit [ord::microns_to_dbu $limit_um]
  set moved 0
  foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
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
        lassign [$iterm getAvgXY] found register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) <= $limit} {
          continue
        }
        set master [$register getMaster]
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set target_y [expr {[$box yMin] - $halo - 2 * [$master getHeight]}]
        } else {
          set target_y [expr {[$box yMax] + $halo + [$master getHeight]}]
        }
        $register setLocation [expr {$x - [$master getWidth] / 2}] $target_y
        incr moved
      }
    }
  }
  utl::info FLW 148 "Moved $moved registers to the read pins of their macros."
}

set_routing_layers -signal Metal2-$::env(TOP_ROUTING_LAYER) -clock Metal2-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-$::env(TOP_ROUTING_LAYER) 0.30

# Constants
# Synthesis leaves one tie cell of each kind, so every load gets its own.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Port buffers
# The scan enable reaches every flop, and the port buffers and electrical repair skip a net under case analysis.
# Its case analysis is lifted until the electrical repair after scan stitching has built its buffer tree within
# the fanout and slew limits. The scan inputs' case analysis is lifted too, so that each gets its port buffer:
# sign-off of run top-full-first found 16 scan_in ports meeting logic with no buffer between.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
buffer_ports

# Global placement
# Timing-driven placement raises its own target density to make room for its virtual repair, which took the top's
# from 0.62 to 0.714. PLACE_MAX_DENSITY caps that where a level sets it: at 0.66 the top's overflow after the
# trees fell from 2,965 to 2,090 (run top-trial-floorplan).
set density_options {}
if {[info exists ::env(PLACE_MAX_DENSITY)] && $::env(PLACE_MAX_DENSITY) ne ""} {
  set density_options [list -routability_max_density $::env(PLACE_MAX_DENSITY) -routability_target_rc_metric 1.10]
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven {*}$density_options

# Scan chains
set chains [stitch_scan_chains $::env(SCAN_CHAINS) 600 18.9]
set report [open $build/scan_chains.txt w]
puts $report [join $chains "\n"]
close $report

# Changes of the level's own
source flow/${level}_place.tcl

# Electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]

# Detailed placement
detailed_placement

# Timing repair
# Repair is slow on global-route parasitics, so most of it is done here on placement parasitics, with a margin for
# the longer routed wires. Repair strings chains of small buffers on some side paths and then fails on them, so
# the chains are removed after each pass; legalization moves the repaired cells, so a second pass follows it.
foreach pass {1 2} {
  repair_timing -setup -setup_margin 0.15
  remove_buffer_chains
  detailed_placement
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added since the grid
global_connect

# Constraint coverage
# An endpoint that no constraint reaches stops the flow.
utl::teeStringBegin
check_setup -verbose
set unconstrained [utl::teeStringEnd]
if {[regexp {Warning: [^\n]*} $unconstrained warning]} {
  utl::error FLW 130 "check_setup: $warning"
}

# Reports
set timing $build/place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 >> $timing
report_tns -max
report_design_area
report_clock_slack placed

write_checkpoint place
