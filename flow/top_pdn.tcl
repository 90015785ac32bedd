# Top grid
# Metal1 rails join TopMetal1 straps over the strip. TopMetal2 straps cover the whole die, the keep-out included,
# and join the partitions' TopMetal1 pins. TopMetal1 and TopMetal2 are twice and four times as dense as the
# platform's grid, since the drop at the outer partitions' macros sets their pitch. Metal5 straps run only over the
# SRAMs: over the logic pdngen cannot pass the rails' via stacks through them, even on their own net.

# Core grid
# The TopMetal1 straps stand midway between the partitions' TopMetal1 pins, which the floorplan puts at nearly one
# phase, so that the grid keeps them over all four partitions.
source flow/top_partition_pins.tcl
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dptrg_lane"} {
    lappend partitions $inst
  }
}
lassign [strap_phase_between_pins $partitions] strap_phase pin_spread
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_offset [expr {fmod($strap_phase - $core_x + 2 * $partition_strap_step, $partition_strap_step)}]
if {$strap_offset < 1.10} {
  set strap_offset [expr {$strap_offset + $partition_strap_step}]
}
set strap_offset [expr {round($strap_offset * 200) / 200.0}]
utl::info FLW 262 [format "TopMetal1 straps from %.3f um in the core, the partitions' pins within %.2f um of one phase." \
  $strap_offset $pin_spread]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 18.90 -offset 4.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name lanes -macro -cells dptrg_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.20 -pitch 18.90 -offset 9.45
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
