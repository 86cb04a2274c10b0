source flow/pxa/setup.tcl

# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# GRID
# The placement sees the grid without the east band's strap, which the
# routing stage adds.
define_power_grid 0
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
