# Power grid

source flow/common.tcl
read_db $::env(IN_DB)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_DB)
