source flow/pxa/setup.tcl

# GLOBAL ROUTE
# Metal2 carries the SRAM pins and most cell pins, so it gets the largest
# reserve.
foreach adjustment [setting ROUTE_ADJUSTMENTS] {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_report_file [stage_file reports/5_route.congestion]

# REPAIR ON ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -max_wire_length [setting MAX_WIRE_LENGTH] -case_ports
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold
join_fences
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas -iterations 5
check_antennas

# DETAILED ROUTE
detailed_route -output_drc [stage_file reports/5_route.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# EXTRACTION
extract_parasitics -ext_model_file [setting RCX_RULES]
report_stage 5_route
write_spef [stage_file 5_route.spef]
save_stage 5_route 1
