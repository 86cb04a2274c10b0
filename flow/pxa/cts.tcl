source flow/pxa/setup.tcl

# CLOCK TREE
# The trunks run on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', so fewer repeaters stand between the port and the leaves.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
# The library allows a fanout of 8, which binds the tree's leaves too, so the
# tree is built of the strongest buffers to keep its levels few. The skew
# limit counts every sink, so the builder spends none of it on data paths.
clock_tree_synthesis -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
  -max_skew [setting CTS_MAX_SKEW] -may_skew 0 -useful_skew 0 \
  -buf_list [setting CTS_BUFFERS] -root_buf [lindex [setting CTS_BUFFERS] 0]

# LEAF BUFFERS
# The builder leaves most leaf buffers in the channels outside the streets'
# regions, up to 400 um from their registers, and those long leaf wires give
# the slow clock edges and most of the skew. Each leaf buffer goes back to
# the middle of its registers and is legalized in that street. Every other
# cell is locked meanwhile, because legalizing 1,600 buffers at once moved
# cells by up to 335 um, SRAM read registers among them.
set block [ord::get_db_block]
set leaf_buffers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "NULL" || ![llength $xs]} continue
  $driver setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  dict set leaf_buffers [$driver getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $leaf_buffers [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
