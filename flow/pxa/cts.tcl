source flow/pxa/setup.tcl

# CLOCK TREE
# The trunks run on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', so fewer repeaters stand between the port and the leaves.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
# The library allows a fanout of 8, which binds the tree's leaves too, so the
# tree is built of the strongest buffers to keep its levels few.
clock_tree_synthesis -sink_clustering_size [setting CTS_CLUSTER_SIZE] -max_skew [setting CTS_MAX_SKEW] \
  -buf_list [setting CTS_BUFFERS] -root_buf [lindex [setting CTS_BUFFERS] 0]

# Port delays now count from the registers' mean clock arrival, which the
# constraints take from the tree once it is built.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length [setting MAX_WIRE_LENGTH] -case_ports
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold
join_fences
detailed_placement
check_placement

report_stage 4_cts
report_clock_skew > [stage_file reports/4_cts.skew]
report_clock_latency > [stage_file reports/4_cts.latency]
save_stage 4_cts
