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
#
# Sign-off extracts the slow corner at maximum RC, 1.12 times this
# extraction's capacitance, so a check counts as failed within a margin of
# its limit. On run 038 a 329 fF load (294 fF here) and a converter-to-register
# path over 2 mm of wire (-0.126 ns at sign-off, +0.38 ns here) passed this
# stage's own checks.
set router_violations [count_router_violations [stage_file reports/5_route.drc]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin [setting ROUTE_HOLD_MARGIN]
set electrical_margin [setting ECO_ELECTRICAL_MARGIN]
if {$electrical > 0 || [worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  # Without a wire length cap here: cutting the routed long wires again cost
  # the register block's cross-die paths 0.75 ns at sign-off.
  repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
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
