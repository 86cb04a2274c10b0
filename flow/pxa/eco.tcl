source flow/pxa/setup.tcl

# TIMING ON EXTRACTED WIRES
# The routing stage's extraction is read back. Extracting again here would
# drop the router's patches from the database that this stage writes.
read_spef [stage_file 5_route.spef]
# The port delays' reference register is picked again on the extracted
# clock tree, as sign-off picks it.
read_constraints
report_stage 6_eco_before

# SRAM INPUTS
# Hold cells of the routing stage, pushed along a full street away from the
# SRAM inputs that they drive, reach them over up to 1 mm of wire with a 1x
# cell: on run 044's routing extraction 35 inputs stood over the limit less
# the margin, the vector buffer's A_DIN[12] at 1.62 ns. On the extracted
# wires, each such driver takes the strongest cell of its kind, and a delay
# cell gets a strong buffer behind it.
set electrical_margin [setting ECO_ELECTRICAL_MARGIN]
set block [ord::get_db_block]
set input_limit [expr {[setting MACRO_MAX_SLEW] * (1 - $electrical_margin / 100.0)}]
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set weak {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $input_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  lappend weak [list $inst [$block findITerm [get_full_name $pin]]]
}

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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [llength $weak]}]
set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin [setting ROUTE_HOLD_MARGIN]
if {$electrical > 0 || [worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  set strong [[ord::get_db] findMaster [setting MACRO_INPUT_BUFFER]]
  set strengthened 0
  set buffered 0
  foreach item $weak {
    lassign $item inst load
    lassign [$inst getLocation] x y
    regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
    if {[string match sg13g2_dlygate* $kind]} {
      set buffer [odb::dbInst_create $block $strong "sram_input_[incr buffered]"]
      set branch [odb::dbNet_create $block "sram_input_${buffered}_net"]
      set net [$load getNet]
      $load disconnect
      $load connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      continue
    }
    foreach strength {4 2} {
      set master [[ord::get_db] findMaster ${kind}_$strength]
      if {$master ne "NULL" && $master ne [$inst getMaster]} {
        $inst swapMaster $master
        incr strengthened
        break
      }
    }
  }
  puts "eco: [llength $weak] SRAM inputs over [format %.3f $input_limit] ns, $strengthened drivers strengthened, $buffered delay cells buffered"
  # Without a wire length cap here: cutting the routed long wires again cost
  # the register block's cross-die paths 0.75 ns at sign-off.
  repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
  # Both modes hold the scan enable and the test mode by case analysis, so
  # the timer gives their trees no slew, which sign-off still judges: run
  # 047 failed on 2.55 ns at a buffer of the scan enable's tree, behind
  # 0.34 pF of detoured wire in channel A-B. Their trees are repaired with
  # the case analysis lifted, and the constraints read again.
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
  read_constraints
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    # The hold cells of this round stand where legalization puts them, up to
    # 400 um from the SRAM inputs that they drive (run 044: lane 11's A_MEN
    # and A_WEN at 0.63 ns), so their wires are repaired once they stand.
    join_fences
    detailed_placement
    estimate_parasitics -placement
    repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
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
