# Lane partition grid
# Metal1 rails join TopMetal1 straps, which are the partition's supply pins and meet the top's TopMetal2. TopMetal1 is
# twice as dense as the platform's grid, so the rails' via stacks take about 6% of the vertical tracks. Metal5 straps
# run only over the deskew macros, where they cross the macros' Metal4 supply pins: over the logic they would cut
# the rails' via stacks to TopMetal1.

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Deskew macros
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 18.90 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
