# Power grid

source flow/load.tcl
load_checkpoint floorplan

# Supply connections
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source flow/${level}_pdn.tcl
pdngen

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint pdn
