# Lane partition: outline, deskew macros and pins

set site_width 0.48
set row_height 3.78
set margin_x 9.60
set margin_y 7.56
set macro_halo 10.0

# Deskew macros, lower word first
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  utl::error FLW 120 "Expected two deskew macros, found [llength $srams]."
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Outline
# Core area from the cells, scan flops included, and the macros at 52% and 1:1.4. The west channel beside the macros
# carries about 190 crossing signals and must stay at least 100 um wide.
set utilization 0.52
set aspect 1.4
set channel_min 100.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max(sqrt($core_area / $aspect), $sram_width + $channel_min)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_grid_tracks
utl::info FLW 121 [format "Partition core %.2f x %.2f um, utilization %.1f%%." $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Lane and core sides
# The macros sit above a south band sized to the lane clock's share of the cell area, so that the lane logic has
# room under the lower macro's pins and the core logic above the upper macro's.
set domain_of [clock_domains]
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $domain_of [$inst getName]] && [dict get $domain_of [$inst getName]] eq "clk_lane"} {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set band_height [expr {2 * $sram_height + $row_height + 2 * $macro_halo}]
set lane_height [expr {($core_height - $band_height) * $lane_area / $cell_area}]
utl::info FLW 123 [format "Lane side %.0f um2 of %.0f um2 in a south band of %.0f um." $lane_area $cell_area $lane_height]

# Macro placement
# Back to back against the east edge, which faces the top's centre. The lower macro faces south towards the lane
# logic, the upper one is flipped to face north towards the core logic.
set core_east [expr {$margin_x + $core_width}]
set sram_x [expr {$core_east - $sram_width}]
set lower_y [expr {$margin_y + ceil(($lane_height + $macro_halo) / $row_height) * $row_height}]
set upper_y [expr {$margin_y + ceil(($lower_y - $margin_y + $sram_height) / $row_height) * $row_height}]
foreach name $srams y [list $lower_y $upper_y] orient {R0 MX} {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Channel beside the macros
# The rows are cut over the whole band of the macros, the west channel included. The channel then has no rails and
# no via stacks to TopMetal1, and all of its Metal2 and Metal4 tracks carry the crossing signals.
set row_cut_x [expr {$sram_x - $margin_x}]
set row_cut_y $macro_halo

# Pins
# Read port, configuration, clock, resets and test pins on the north edge from the east corner, the lane bus
# centred on the south edge with clk_lane near the south-east corner.
proc bus_ports {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || ([regexp {^(.*)\[[0-9]+\]$} $name -> stem] && $stem eq $base)} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc place_row_of_pins {names layer y x_start x_step} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $x_step}]
  }
}

set north_pins {}
foreach base {clk_core rst_core_n rst_lane_n rd_strobe rd_hunt rd_ready rd_word_valid rd_word_discard
    rd_bs_slot rd_stamp rd_level rd_word rd_hits cfg_sel cfg_write cfg_addr cfg_wdata cfg_rdata
    scan_en scan_mode scan_in scan_out} {
  lappend north_pins {*}[bus_ports $base]
}
set pin_step 1.44
place_row_of_pins $north_pins Metal4 [expr {$die_height - 0.5}] [expr {$core_east - 9.60}] -$pin_step

set south_pins [concat [bus_ports lane_sym] [bus_ports lane_valid]]
set south_step 4.80
set south_start [expr {round(($die_width - ([llength $south_pins] - 1) * $south_step) / 2 / $site_width) * $site_width}]
place_row_of_pins $south_pins Metal4 0.5 $south_start $south_step
place_row_of_pins clk_lane Metal4 0.5 [expr {$core_east - 9.60}] 0

set placed [llength [concat $north_pins $south_pins clk_lane]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 122 "Placed $placed of $ports pins."
}
