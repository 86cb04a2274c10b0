# SETTINGS
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, because the first Liberty file sets the units.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)]

# REGISTERS
# Keep every register of the RTL under its own name, so that the sign-off
# check of the RTL, the scan chains and the equivalence check all see them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The design is built flat: kept modules cost the counters and sums up to 2 ns
# at the core clock. Registers, clock gates and macros keep their paths.
set_flatten_separator .

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(TOP).v
