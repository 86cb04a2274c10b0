source flow/pxa/setup.tcl

# SPARE FLIP-FLOPS
# The spare flip-flops join the tree once it is built, on the nearest
# free-running leaves that have room, so that they add no level to it. As
# sinks of the builder they made the tree one level deeper and its latest
# branch 0.45 ns later on sign-off's extraction (run 053).
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![spare_cell $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend spare_clocks $iterm
    }
  }
}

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

# TREE CELLS AT THEIR LOADS
# The builder leaves most buffers, and the first buffer of each gated
# subtree, in the channels outside the streets, up to 800 um from their
# loads, and those long wires gave the slow clock edges and most of the skew
# (run 034: 1.48 ns at the slow corner, 0.96 ns of slew behind lane 4's
# gate). From the leaves upwards, each buffer of the tree goes to the middle
# of its loads' pins. The cells that the clock ports drive stay at the pins.
# Every other cell is locked meanwhile, because legalizing 1,600 buffers at
# once moved cells by up to 335 um, SRAM read registers among them.
proc clock_tree_depths {ports} {
  set block [ord::get_db_block]
  set depth {}
  set nets {}
  foreach port $ports {
    lappend nets [list [[$block findBTerm $port] getNet] 0]
  }
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
      if {[dict exists $depth [$inst getName]]} continue
      dict set depth [$inst getName] [expr {$level + 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return $depth
}
proc output_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
  }
  return $loads
}
proc load_middle {inst} {
  set xs {}
  set ys {}
  foreach load [output_loads $inst] {
    lassign [$load getAvgXY] found x y
    if {!$found} { lassign [[$load getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return {} }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
# The nearest point of the given regions' boxes (all regions when none is
# given).
proc into_region {x y {regions {}}} {
  if {![llength $regions]} { set regions [[ord::get_db_block] getRegions] }
  set inset [dbu 2]
  set best {}
  set distance inf
  foreach region $regions {
    foreach box [$region getBoundaries] {
      set near_x [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - $inset)}]
      set near_y [expr {min(max($y, [$box yMin] + $inset), [$box yMax] - $inset)}]
      set away [expr {hypot($near_x - $x, $near_y - $y)}]
      if {$away < $distance} {
        set distance $away
        set best [list $near_x $near_y]
      }
    }
  }
  return $best
}
# A cell outside every street's region is legalized into the channels,
# however far they are: in run 036 the converter's first gated buffer went
# from over the vector buffer to channel A-B, 720 um from its gate. A middle
# over a macro or its keep-out therefore moves to the nearest street.
proc over_macro {x y} {
  set halo [dbu [setting MACRO_HALO]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}
proc place_centered {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
# A clock gate drives its subtree's first buffer with a weak output, so the
# two stand together, at the point of the gate's own street nearest to where
# that buffer's loads would put it.
set block [ord::get_db_block]
set depth [clock_tree_depths {core_clk pclk}]
set tree_cells {}

# ROOTS AT THE CLOCK PINS
# A timing view holds the wire from a clock pin to its first cell as a lumped
# pin load, and the builder left pclk's root 1.1 mm from its pin, so the APB
# arcs of release 1.0's views missed the netlist by up to 0.029 ns. Each
# clock pin's first cell stands at the pin.
set core [$block getCoreArea]
foreach port {core_clk pclk} {
  set pin [[$block findBTerm $port] getBBox]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set x [expr {min(max([$pin xCenter], [$core xMin] + [$master getWidth]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + [$master getHeight]), [$core yMax] - [$master getHeight])}]
    if {[over_macro $x $y]} {
      lassign [into_region $x $y] x y
    }
    place_centered $inst $x $y
    dict set tree_cells [$inst getName] 1
  }
}
foreach {name level} [lsort -stride 2 -index 1 -integer -decreasing $depth] {
  if {$level < 2} continue
  set inst [$block findInst $name]
  set gate [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
  set loads [output_loads $inst]
  if {$gate && [llength $loads] == 1} {
    set first [[lindex $loads 0] getInst]
    set middle [load_middle $first]
    if {![llength $middle]} continue
    set group [$inst getGroup]
    set regions [expr {$group eq "NULL" ? {} : [list [$group getRegion]]}]
    lassign [into_region {*}$middle $regions] x y
    place_centered $inst $x $y
    place_centered $first $x $y
    dict set tree_cells $name 1
    continue
  }
  set middle [load_middle $inst]
  if {![llength $middle]} continue
  lassign $middle x y
  if {[over_macro $x $y]} {
    lassign [into_region $x $y] x y
  }
  place_centered $inst $x $y
  dict set tree_cells $name 1
}
puts "clock tree: [dict size $tree_cells] buffers and gates moved to their loads"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $tree_cells [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# LONG TREE NETS SPLIT
# Moved to the middle of their loads, some buffers above the gates drive
# loads in several directions at once: in run 045 one 16x buffer drove
# 5.7 mm of routed wire to four loads up to 900 um away (0.79 ns of slew).
# Where a net's loads lie further from its driver than CLOCK_SPLIT_LENGTH
# in all, each load gets a buffer of its own beside the driver, so that
# every branch has one driver. Zero leaves the tree as built.
proc split_tree_net {driver serial {gate_cell ""}} {
  set block [ord::get_db_block]
  set tree_master [[ord::get_db] findMaster [lindex [setting CTS_BUFFERS] 0]]
  set gate_master [expr {$gate_cell eq "" ? $tree_master : [[ord::get_db] findMaster $gate_cell]}]
  set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  lassign [$driver getLocation] x y
  set index 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    # A clock gate's branch may take a buffer of its own; a tree buffer
    # keeps the strongest, whose wire may be as long (run 075: an 8x split
    # buffer 600 um from a 16x one slowed a lane subtree's clock by 0.4 ns).
    set master [expr {[string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]] ? $gate_master : $tree_master}]
    set buffer [odb::dbInst_create $block $master "clock_split_${serial}_$index"]
    set branch [odb::dbNet_create $block "clock_split_${serial}_${index}_net"]
    $branch setSigType CLOCK
    $load disconnect
    $load connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}
if {[setting CLOCK_SPLIT_LENGTH] > 0} {
  set split_nets 0
  set split_buffers 0
  foreach {name level} [lsort -stride 2 -index 1 -integer $depth] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set loads [output_loads $inst]
    if {[llength $loads] < 2} continue
    set reach 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr {$reach + abs($load_x - $x) + abs($load_y - $y)}]
    }
    # A net that drives a clock gate may be split at a length of its own,
    # with a buffer of its own (CLOCK_GATE_SPLIT_LENGTH and _BUFFER)
    set gate_net 0
    foreach load $loads {
      if {[string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]]} { set gate_net 1 }
    }
    set limit [setting CLOCK_SPLIT_LENGTH]
    set cell ""
    if {$gate_net && [setting CLOCK_GATE_SPLIT_LENGTH] ne ""} {
      set limit [setting CLOCK_GATE_SPLIT_LENGTH]
      set cell [setting CLOCK_GATE_SPLIT_BUFFER]
    }
    if {$reach < [dbu $limit]} continue
    incr split_buffers [split_tree_net $inst [incr split_nets] $cell]
  }
  puts "clock tree: $split_nets long nets split with $split_buffers buffers"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match clock_split_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fences
  # Where the rows beside a split point are full, the cells around it move
  # too (lp run 119: 15 buffers found no free piece of row).
  if {[catch {detailed_placement} message]} {
    puts "clock tree: split buffers legalized with the other cells free ($message)"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# LEAF BUFFERS SIZED TO THEIR LOADS
# The builder drives every leaf with the smallest buffer of its list, an
# 8x buffer, although a leaf holds at most CTS_CLUSTER_SIZE registers within
# CTS_CLUSTER_DIAMETER um. On the eco1 revision (run 068) the leaves' 8x
# buffers took 1,740 of the tree's cells and most of its internal power.
# Each buffer that drives only flip-flops is given CLOCK_LEAF_BUFFER, a
# smaller cell on the same origin; empty leaves the tree as built. The
# branches are balanced afterwards, on the new leaves' delays.
if {[setting CLOCK_LEAF_BUFFER] ne ""} {
  set leaf_master [[ord::get_db] findMaster [setting CLOCK_LEAF_BUFFER]]
  if {$leaf_master eq "NULL"} { error "clock tree: no cell [setting CLOCK_LEAF_BUFFER]" }
  set resized 0
  set leaf_masters {}
  foreach {name level} $depth {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] eq [setting CLOCK_LEAF_BUFFER]} continue
    set loads [output_loads $inst]
    if {![llength $loads]} continue
    set flops_only 1
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ![$load isClocked] || [string match sg13g2_slgcp_* [$master getName]]} {
        set flops_only 0
        break
      }
    }
    if {!$flops_only} continue
    dict set leaf_masters $name [[$inst getMaster] getName]
    $inst swapMaster $leaf_master
    incr resized
  }
  puts "clock tree: $resized leaf buffers made [setting CLOCK_LEAF_BUFFER]"
  detailed_placement
}

# Port delays now count from the registers' mean clock arrival, which the
# constraints take from the tree once it is built.
set ::clock_tree_built 1
read_constraints

# GATED BRANCHES BALANCED
# The builder balances the gated branches against the free ones coarsely, and
# moving the tree's cells to their loads shifts them further: on run 040 the
# converter's gated registers took the clock 0.74 ns before lane 4's free
# ones. A branch whose earliest sink is more than CLOCK_SKEW_TARGET ahead of
# the latest sink gets buffers in front of its gate, as far as its own
# latest sink allows.
proc gate_subtree_sinks {gate} {
  set sinks {}
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}]
}
proc delay_gate {gate count serial} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [setting CLOCK_DELAY_BUFFER]]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $master "clock_delay_${serial}_$index"]
    set inner [odb::dbNet_create $block "clock_delay_${serial}_${index}_net"]
    $inner setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $clock_pin disconnect
    $clock_pin connect $inner
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$gate getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set serial 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latest 0.0
  set branch {}
  foreach sink [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    set arrival [get_property $sink arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set latest [expr {max($latest, $arrival)}] }
  }
  set delayed 0
  foreach gate $gates {
    set arrivals {}
    foreach pin [gate_subtree_sinks $gate] {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} continue
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set want [expr {min($latest - [setting CLOCK_SKEW_TARGET] - $early, $latest - $late)}]
    set count [expr {int($want / [setting CLOCK_DELAY_STEP])}]
    if {$count < 1} continue
    puts [format "clock balance: %s %.3f to %.3f ns against %.3f, %d buffers" [$gate getName] $early $late $latest $count]
    delay_gate $gate $count [incr serial]
    incr delayed
  }
  if {!$delayed} break
  join_fences
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match clock_delay_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SPARE FLIP-FLOPS ON THE LEAVES
# Leaves are the nets of the free-running tree, behind no clock gate, that
# drive registers and no tree cell. Each spare flop takes the nearest one
# whose driver stays within the library's fanout of 8. With
# SPARE_FLOP_LEAVES = any, the leaves behind clock gates count too: where
# nearly every register is gated, the free-running leaves are too few and
# too far for the spares (design review W3).
set any_leaf [expr {[setting SPARE_FLOP_LEAVES] eq "any"}]
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  set registers 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
      incr branches
    } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
      if {$any_leaf && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
      incr branches
    } elseif {[$iterm isClocked] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers && !$branches} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver ne ""} { lappend leaves [list $net $driver $loads] }
  }
}
set joined 0
foreach iterm $spare_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best -1
  set distance inf
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver loads
    if {$loads < 8} {
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set away [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$away < $distance} {
        set distance $away
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} { error "spares: no free-running clock leaf with room for [[$iterm getInst] getName]" }
  lassign [lindex $leaves $best] net driver loads
  $iterm connect $net
  lset leaves $best 2 [expr {$loads + 1}]
  incr joined
}
puts "spares: $joined spare flip-flops on [llength $leaves] [expr {$any_leaf ? {} : {free-running }}]leaves"

# LEAVES THAT REACH FAR
# A leaf whose pins span more than CLOCK_LEAF_REACH um in half-perimeter,
# once the spares have joined, takes back the cell that the builder gave it:
# a 4x leaf with a spare 500 um away gave its clock pins up to 229 ps of
# slew at typical on run 068's extraction, against sign-off's 150 ps
# (design review W2).
if {[setting CLOCK_LEAF_BUFFER] ne "" && [setting CLOCK_LEAF_REACH] ne ""} {
  set restored 0
  dict for {name master} $leaf_masters {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [dbu [setting CLOCK_LEAF_REACH]]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  puts "clock tree: $restored leaf buffers over [setting CLOCK_LEAF_REACH] um given their cells back"
}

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
