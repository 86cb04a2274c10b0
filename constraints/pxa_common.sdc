# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port delays count from the mean clock arrival at the registers, because the
# neighbouring blocks balance their trees to ours.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# SCAN PORT GROUPS
# Chains 0 to 14 shift on core_clk and chain 15 on pclk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_apb_in [get_ports {scan_in[15]}]
set scan_apb_out [get_ports {scan_out[15]}]

# ASYNCHRONOUS INPUTS
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n laser_trig}]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# The resets are asserted asynchronously and released through synchronizers,
# and laser_trig enters through a two-flop synchronizer. Their arrival against
# the clock means nothing, so only a bound on the wire to the first flops stays.
set_max_delay -ignore_clock_latency $async_bound_core -from [get_ports {core_rst_n laser_trig}]
set_max_delay -ignore_clock_latency $async_bound_apb -from [get_ports presetn]
# No hold check on asynchronous inputs, for the same reason.
set_false_path -hold -from [get_ports {core_rst_n laser_trig presetn}]

# CLOCK CROSSINGS
# core_clk and pclk are asynchronous. Every crossing is a synchronized
# request, acknowledge or reset level, or address and data that stay stable
# in their registers until the acknowledge returns, so the crossing wires are
# bounded by one core period and not timed against either clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# OUTPUT QUEUE READ
# Each port of the queue memories is read at most every other cycle, and the
# word is captured on the second edge after the read or later, which testbench
# assertions guard. A one-cycle read of these macros leaves no time for wire.
set queue_memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set queue_read_data [get_pins -of_objects $queue_memories -filter "direction == output"]
set_multicycle_path 2 -setup -through $queue_read_data
# Hold stays on the launch edge, as for any two-cycle path.
set_multicycle_path 1 -hold -through $queue_read_data
