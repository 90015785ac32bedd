# Lane partition grid
# Metal1 rails join TopMetal1 straps, which are the partition's supply pins and meet the top's TopMetal2. TopMetal1 is
# twice as dense as the platform's grid, so the rails' via stacks take about 6% of the vertical tracks.

set block [ord::get_db_block]

# Core grid
# In release 1.1's floorplan the straps are placed symmetrically about the partition's vertical centre line, so
# that a mirrored partition has its supply pins where an unmirrored one has them, and the top can give all four
# partitions the same straps.
if {$floorplan eq "1.0"} {
  set strap_offset 9.45
} else {
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set strap_x [partition_strap_x [ord::dbu_to_microns [[$block getDieArea] dx]] $core_x]
  set strap_offset [expr {$strap_x - $core_x}]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Deskew macros
# Upright macros have their Metal4 supply pins crossed by Metal5 straps. Over the logic those would cut the rails'
# via stacks to TopMetal1, so they run only over the macros.
if {$floorplan eq "1.0"} {
  define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 18.90 -offset 9.45
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # Turned by 90 degrees, the macros' Metal4 supply pins run east to west, parallel to Metal5, so the core grid's
  # TopMetal1 straps cross them and via stacks join the two. The floorplan places each macro so that two supply
  # straps cross its shortest pins, the VDD pins that reach 47 um in from the pin edge.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      define_pdn_grid -name sram_[$inst getName] -macro -instances [$inst getName] -voltage_domains CORE \
        -halo {2.0 2.0 2.0 2.0}
      add_pdn_connect -grid sram_[$inst getName] -layers {Metal4 TopMetal1}
    }
  }
}
