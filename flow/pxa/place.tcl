source flow/pxa/setup.tcl

# The scan enable has no tree until the repair below, so the placer would
# buffer its 9,000 loads as a timing path in shift mode. It is held by case
# analysis in both modes while the cells are placed.
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# SCAN CHAINS
stitch_scan_chains [setting SCAN_CHAINS] [setting SCAN_APB_CHAIN] [setting SYNC_FIRST_STAGE] sg13g2_buf_2 \
  [stage_file reports/scan_chains.txt]

# PLACEMENT
set held [hold_read_registers]
if {[info exists ::env(RESET_SYNC_CELLS)] && $::env(RESET_SYNC_CELLS) ne ""} {
  lappend held {*}[hold_in_centre_channel $::env(RESET_SYNC_CELLS)]
}
global_placement -timing_driven -routability_driven -incremental -density [setting PLACE_DENSITY]
release_read_registers $held

# SCAN ENABLE TREE
build_enable_tree scan_en 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# REPAIR
# Hold into the SRAMs comes first: its delay cells are many, and legalizing
# them after setup repair costs the late paths near the SRAMs their slack.
estimate_parasitics -placement
buffer_ports
# The functional mode holds scan_en by case analysis, which would leave its
# tree without slew and the shift mode's timing repair to rebuild it out of
# long inverter chains. The trees of both test inputs are built with the
# case analysis lifted, and the constraints read again.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
repair_design -max_wire_length [setting MAX_WIRE_LENGTH] -case_ports
read_constraints
hold_enable_tree scan_en [setting SCAN_ENABLE_RAISE]
keep_reset_trees [setting RESET_REGISTERS]
if {[info exists ::env(RESET_TREE_CELLS)] && $::env(RESET_TREE_CELLS) ne ""} {
  strengthen_reset_trees [setting RESET_REGISTERS] $::env(RESET_TREE_CELLS)
}
repair_timing -hold
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold
join_fences
detailed_placement

# SPARE CELLS
# The spares come after the chains, which must not take them, and after the
# last global placement, which they would otherwise move away from the
# placement of release 1.0. Each cluster is legalized into its street.
set spares [insert_spare_cells core_clk]
# Spares placed clear of the supply via pads stay where they are while the
# other cells are legalized around them (SPARE_SUPPLY_CLEARANCE).
set spares_held [expr {[setting SPARE_SUPPLY_CLEARANCE] ne "" && [setting SPARE_SUPPLY_CLEARANCE] > 0}]
foreach inst $spares {
  if {!$spares_held} { $inst setPlacementStatus PLACED }
}
join_fences
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement
report_spare_cells [stage_file reports/spares.txt]

report_stage 3_place
save_stage 3_place 1
