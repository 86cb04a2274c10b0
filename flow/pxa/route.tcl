source flow/pxa/setup.tcl

# EAST BAND STRAP
# The grid is built again with the east band's VSS strap once the cells
# stand. Seen by the placer, the strap's via stacks led it to another
# placement, whose global route overflowed by 48,175 tracks against 13,573
# and whose detours cost setup 0.9 ns at the slow corner (run 051), so the
# placement stays that of release 1.0.
pdngen -ripup
pdngen -reset
define_power_grid 1
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# METAL1 ALONG THE MACROS
# The kit's deck wants 0.22 um between Metal1 lines wider than 0.15 um, but
# the router kept 0.2 um from the SRAMs' edge Metal1, so a thin Metal1
# obstruction lines each macro's outline.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set margin [dbu [setting MACRO_METAL1_MARGIN]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# GLOBAL ROUTE
# Capacity held back for the detailed router, by layer
foreach adjustment [setting ROUTE_ADJUSTMENTS] {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_report_file [stage_file reports/5_route.congestion]

# REPAIR ON ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
report_stage 5_route_global
# ROUTE_MAX_WIRE_LENGTH, where set, bounds the wires here instead.
set max_wire [expr {[setting ROUTE_MAX_WIRE_LENGTH] ne "" ? [setting ROUTE_MAX_WIRE_LENGTH] : [setting MAX_WIRE_LENGTH]}]
repair_design -max_wire_length $max_wire -case_ports
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN]
join_fences
detailed_placement
global_route -end_incremental

# ANTENNAS
# The diodes keep a margin below the allowed ratios, because the detailed
# routes come out longer than the global ones.
repair_antennas [setting ANTENNA_DIODE] -iterations 5 -ratio_margin [setting ANTENNA_MARGIN]
check_antennas -report_file [stage_file reports/5_route_global.antenna]

# DETAILED ROUTE
detailed_route -output_drc [stage_file reports/5_route.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
set antenna_violations [check_antennas -report_file [stage_file reports/5_route.antenna]]
set router_violations [count_router_violations [stage_file reports/5_route.drc]]

# FILL
# Plain fill cells only: decap cells break the Metal1 spacing rule beside
# the rails.
filler_placement [setting FILL_CELLS]
global_connect
check_placement

save_stage 5_route 1
note_route_checks 5_route $router_violations $antenna_violations
