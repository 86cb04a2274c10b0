source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/memories.tcl
source flow/lib/power.tcl
source flow/lib/spares.tcl

# DESIGN
set previous_stage {
  floorplan {}
  pdn 1_floorplan.odb
  place 2_pdn.odb
  cts 3_place.odb
  route 4_cts.odb
  eco 5_route.odb
  report 6_eco.odb
}
set stage [setting STAGE]
if {$stage eq "floorplan"} {
  read_kit
  read_verilog [file join [setting SYNTH_DIR] [setting TOP].v]
  link_design [setting TOP]
  read_constraints
  run_hook after_load
} else {
  # Behind the clock tree the constraints count port delays from the tree.
  if {$stage ni {pdn place cts}} {
    set ::clock_tree_built 1
  }
  load_stage [dict get $previous_stage $stage]
}
