source flow/pxa/setup.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file [setting RCX_RULES]
report_stage 6_eco_before

# HOLD AND SETUP ROUND
# Fill gives way to the new cells, and only the nets that the round touches
# are routed again.
remove_fillers
global_route -start_incremental
repair_timing -hold
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
join_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# FINAL
extract_parasitics -ext_model_file [setting RCX_RULES]
report_stage 6_eco
save_stage 6_eco 1
file mkdir [stage_file final]
write_def [stage_file final/[setting TOP].def]
write_verilog [stage_file final/[setting TOP].v]
