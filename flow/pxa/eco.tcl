source flow/pxa/setup.tcl

# TIMING ON EXTRACTED WIRES
# The routing stage's extraction is read back. Extracting again here would
# drop the router's patches from the database that this stage writes.
read_spef [stage_file 5_route.spef]
# The port delays' reference register is picked again on the extracted
# clock tree, as sign-off picks it.
read_constraints
report_stage 6_eco_before

# SLEW, SETUP AND HOLD ROUND
# Only a check that fails is repaired, so that a clean route stays as it
# is. Slew and capacitance come first: the hold cells that the earlier
# stages add last can leave an SRAM input over its limit, and its repair can
# cost setup. Fill gives way to the new cells, and only the nets that the
# round touches are routed again.
set router_violations [count_router_violations [stage_file reports/5_route.drc]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_margin [setting ROUTE_HOLD_MARGIN]
if {$electrical > 0 || [worst_slack -max] < 0 || [worst_slack -min] < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  # Without a wire length cap here: cutting the routed long wires again cost
  # the register block's cross-die paths 0.75 ns at sign-off.
  if {$electrical > 0} {
    repair_design -case_ports
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin [setting SETUP_MARGIN]
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  join_fences
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
  set router_violations [count_router_violations [stage_file reports/6_eco.drc]]
  filler_placement [setting FILL_CELLS]
  global_connect
}
set antenna_violations [check_antennas -report_file [stage_file reports/6_eco.antenna]]

# FINAL
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_eco 1
file mkdir [stage_file final]
write_def [stage_file final/[setting TOP].def]
write_verilog [stage_file final/[setting TOP].v]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final/[setting TOP].spef]
read_spef [stage_file final/[setting TOP].spef]
report_stage 6_eco
note_route_checks 6_eco $router_violations $antenna_violations
