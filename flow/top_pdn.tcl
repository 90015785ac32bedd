# Top grid
# Metal1 rails join TopMetal1 straps over the strip. TopMetal2 straps cover the whole die, the keep-out included,
# and join the partitions' TopMetal1 pins. TopMetal1 and TopMetal2 are twice and four times as dense as the
# platform's grid, since the drop at the outer partitions' macros sets their pitch. Metal5 straps run only over the
# SRAMs: over the logic pdngen cannot pass the rails' via stacks through them, even on their own net.

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 18.90 -offset 4.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name lanes -macro -cells dptrg_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMs
set upright [expr {$floorplan eq "1.0" ? {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} :
  {RM_IHPSG13_1P_256x32_c2_bm_bist}}]
define_pdn_grid -name srams -macro -cells $upright -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.20 -pitch 18.90 -offset 9.45
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Turned capture macros
# In release 1.1's column the capture macros' Metal4 supply pins run east to west. The core grid's TopMetal1
# straps cross them without joining them, so each macro gets TopMetal1 straps of its own a quarter pitch from the
# core grid's, ground and supply in turn every 9.45 um, joined by via stacks to its pins and to the TopMetal2
# straps above. Straps of an instance grid are offset from the macro's west edge.
if {$floorplan eq "1.1"} {
  set block [ord::get_db_block]
  set ground_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 9.45 + 4.725}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      continue
    }
    set name [$inst getName]
    set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set first [expr {int(ceil(($west - $ground_x) / 9.45))}]
    set offset [expr {$ground_x + $first * 9.45 - $west}]
    set net [expr {$first % 2 == 0 ? "GROUND" : "POWER"}]
    define_pdn_grid -name capture_$name -macro -instances $name -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid capture_$name -layer TopMetal1 -width 2.20 -pitch 18.90 -offset $offset -starts_with $net
    add_pdn_connect -grid capture_$name -layers {Metal4 TopMetal1}
    add_pdn_connect -grid capture_$name -layers {TopMetal1 TopMetal2}
  }
}
