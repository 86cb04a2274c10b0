source flow/pxa/setup.tcl

# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps upright across the block,
# which are the block's supply pins. Metal5 stays free for signals outside the
# SRAMs, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [setting TOP_STRAP_WIDTH] -pitch [setting TOP_STRAP_PITCH] \
  -offset [expr {[setting TOP_STRAP_PITCH] / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, so dense Metal5 straps cross
# every one of them and meet the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width [setting MACRO_STRAP_WIDTH] -pitch [setting MACRO_STRAP_PITCH] \
  -offset [expr {[setting MACRO_STRAP_PITCH] / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
