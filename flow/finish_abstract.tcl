# Abstract of a routed level: a timing view at one corner on its extracted parasitics, the LEF and the pin order

source flow/load.tcl
source flow/partition_lef.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
load_checkpoint final $corner
read_spef $build/final.$corner.spef

# Timing view
# One corner per session, or the fast view takes the slow clock-to-output. The clocks are propagated through the
# built tree, so the arcs hold the partition's own insertion delay. Inputs are driven ideally, because the model
# would otherwise count the port driver into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# Both modes in one view
# The functional constraints hold the scan controls and inputs at 0, which leaves the scan outputs without arcs.
# Lifting that case analysis gives the view the shift paths too (scan inputs to the first flops, clock to the
# scan outputs), and the top's own case analysis on its scan ports chooses between the modes.
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
file mkdir $build/routed
write_timing_model -library_name ${design}_$corner $build/routed/$design.$corner.lib

# Physical view, netlists and pin order
# A partition's view leaves TopMetal1 open between its straps for the top's wires. The top's supply pins are its
# TopMetal2 straps, which the chip's core ring joins.
if {$corner eq "slow"} {
  if {$level eq "lane"} {
    write_partition_lef $build/routed/$design.lef
    check_abstract_lef $build/routed/$design.lef TopMetal1 {Metal1 Metal2 Metal3 Metal4 Metal5} {TopMetal1 TopMetal2}
  } else {
    write_abstract_lef -bloat_occupied_layers $build/routed/$design.lef
    check_abstract_lef $build/routed/$design.lef TopMetal2 {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {}
  }

  # Netlists without fill cells
  set block [ord::get_db_block]
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $build/routed/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $build/routed/$design.pg.v

  # Pin order
  # Signal pins take the nearest edge of the outline. Supply pins are straps over the area, one row a shape.
  set die [$block getDieArea]
  set file [open $build/routed/$design.pins.csv w]
  puts $file "port,direction,edge,layer,x_um,y_um"
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
  foreach bterm [lmap name $names {$block findBTerm $name}] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set edge area
        } else {
          set edges [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
            [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
          set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        }
        puts $file [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
          [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  close $file
  check_pin_order $build/routed/$design.pins.csv $build/routed/$design.lef
}
