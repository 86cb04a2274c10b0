source flow/pxa/setup.tcl

# TIMING ON EXTRACTED WIRES
# The routed layout's extraction at both RC corners. The port delays'
# reference register is picked again on the extracted clock tree, as
# sign-off picks it.
read_parasitics [stage_file 5_route.slow.spef] [stage_file 5_route.fast.spef]
read_constraints
report_stage 5_route
append_route_checks 5_route

# ELECTRICAL REPAIR
# With ECO_KEEP_SRAM_OUTPUTS set, the nets that the SRAMs drive are held
# while the repair runs. Their Liberty capacitance limit, which this tool
# reads far tighter than sign-off does, made each pass put one more buffer
# at the pin: base run 120's vector buffer read reached u_vecbuf.element[19]
# through 16 of them and missed setup by 1.274 ns.
proc repair_electrical {margin} {
  set held {}
  if {[setting ECO_KEEP_SRAM_OUTPUTS] eq "1"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Setup of both modes counts: run 061's first round left shift mode's reset
# path at -0.144 ns while the functional mode met, and sign-off failed it.
proc mode_worst_setup {mode} {
  set worst inf
  foreach scene [scene_names] {
    if {($mode eq "shift") == [string match shift_* $scene]} {
      set worst [expr {min($worst, [worst_slack -max -scene $scene])}]
    }
  }
  return $worst
}
proc repair_setup_by_mode {margin} {
  foreach mode {func shift} {
    if {[mode_worst_setup $mode] < $margin} {
      set_mode $mode
      repair_timing -setup -setup_margin $margin
    }
  }
  set_mode func
}

# RESET PORT CHAINS
# Repair of the routed stages can string buffers in series on a reset
# port's path, which scan mode times up to its bound: run 063 had 40 from
# presetn and read -0.144 ns against 10 ns in shift mode, with nothing left
# that setup repair could change. Such a chain is taken out, and the
# electrical repair that follows buffers the net again. The port's own
# buffer stays, since sign-off wants one at every port.
proc remove_reset_chains {} {
  set block [ord::get_db_block]
  set removed 0
  foreach port {presetn core_rst_n} {
    set worst inf
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scenes shift_slow -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst >= 0} continue
    set chain {}
    set port_net [[$block findBTerm $port] getNet]
    set nets [list $port_net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[$net isDoNotTouch]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        if {[$inst getName] in $chain} continue
        if {$net ne $port_net} { lappend chain [$inst getName] }
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    puts [format "eco: %s %.3f ns in shift mode behind %d buffers" $port $worst [llength $chain]]
    if {[llength $chain]} {
      remove_buffers {*}[lmap name $chain { get_cells $name }]
      incr removed [llength $chain]
    }
  }
  return $removed
}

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

# CLOCK BRANCHES ON THE EXTRACTION
# The clock tree stage balances the branches on placement estimates, which
# sign-off's wire resistance makes late by up to 0.45 ns at the deepest
# branches (run 053). On the extraction, each subtree of core_clk whose
# sinks all arrive more than ECO_CLOCK_SKEW_TARGET ahead of the latest sink
# gets buffers in front of its first cell, as far as its own latest sink
# allows. Zero leaves the tree as it is.
proc clock_subtree {inst children_name sinks_name} {
  upvar $children_name children $sinks_name sinks
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set kind [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $kind] || ([string match sg13g2_slgcp_* $kind] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict lappend children [$inst getName] $load
        clock_subtree $load children sinks
      } else {
        dict lappend sinks [$inst getName] "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
proc subtree_span {inst children sinks spans_name} {
  upvar $spans_name spans
  set early inf
  set late -inf
  foreach pin [dict_value $sinks [$inst getName] {}] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  foreach child [dict_value $children [$inst getName] {}] {
    lassign [subtree_span $child $children $sinks spans] child_early child_late
    set early [expr {min($early, $child_early)}]
    set late [expr {max($late, $child_late)}]
  }
  dict set spans [$inst getName] [list $early $late]
  return [list $early $late]
}
set clock_plan {}
if {[setting ECO_CLOCK_SKEW_TARGET] > 0} {
  set roots {}
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend roots [$iterm getInst] }
  }
  set children {}
  set sinks {}
  set spans {}
  set latest -inf
  foreach root $roots {
    clock_subtree $root children sinks
    lassign [subtree_span $root $children $sinks spans] early late
    set latest [expr {max($latest, $late)}]
  }
  set floor [expr {$latest - [setting ECO_CLOCK_SKEW_TARGET]}]
  # From the root down, a subtree whose earliest sink is early takes as many
  # steps as its latest sink allows, and its branches then go on from the
  # arrivals that those steps give them.
  set queue [lmap root $roots { list $root 0.0 }]
  while {[llength $queue]} {
    lassign [lindex $queue 0] inst offset
    set queue [lrange $queue 1 end]
    lassign [dict get $spans [$inst getName]] early late
    set early [expr {$early + $offset}]
    set late [expr {$late + $offset}]
    if {$early >= $floor} continue
    set count [expr {int(min($floor - $early, $latest - $late) / [setting CLOCK_DELAY_STEP])}]
    if {$count >= 1} {
      lappend clock_plan $inst $count
      puts [format "eco: %s %.3f to %.3f ns against %.3f, %d buffers" [$inst getName] $early $late $latest $count]
      set offset [expr {$offset + $count * [setting CLOCK_DELAY_STEP]}]
    }
    foreach child [dict_value $children [$inst getName] {}] {
      lappend queue [list $child $offset]
    }
  }
}
proc delay_clock_cell {inst count serial_name} {
  upvar $serial_name serial
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [setting CLOCK_DELAY_BUFFER]]
  set input [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $master "clock_skew_[incr serial]"]
    set inner [odb::dbNet_create $block "clock_skew_${serial}_net"]
    $inner setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $input disconnect
    $input connect $inner
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
  }
}

# SLEW, SETUP AND HOLD ROUND
# Only a check that fails is repaired, so that a clean route stays as it
# is. Slew and capacitance come first: the hold cells that the earlier
# stages add last can leave an SRAM input over its limit, and its repair can
# cost setup. Fill gives way to the new cells, and only the nets that the
# round touches are routed again.
#
# This stage times both corners as sign-off does, and the margins below
# cover only what its own repairs change after routing, as measured between
# its estimate and the extraction of the routed result.
set router_violations [count_router_violations [stage_file reports/5_route.drc]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [llength $weak]}]
set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin [setting ECO_HOLD_MARGIN]
if {[llength $clock_plan] || $electrical > 0 || min([mode_worst_setup func], [mode_worst_setup shift]) < $setup_margin || [worst_slack -min] < $hold_margin} {
  remove_fillers
  global_route -start_incremental

  set clock_delays 0
  foreach {inst count} $clock_plan {
    delay_clock_cell $inst $count clock_delays
  }
  puts "eco: $clock_delays clock buffers added on the extracted tree"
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
  repair_electrical $electrical_margin
  # The functional mode holds the scan enable, and both modes the test
  # mode, by case analysis, so the timer gives their trees no slew there,
  # which sign-off still judges: run 047 failed on 2.55 ns at a buffer of
  # the scan enable's tree, behind 0.34 pF of detoured wire in channel A-B.
  # Their trees are repaired with the case analysis lifted, and the
  # constraints read again.
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  repair_electrical $electrical_margin
  read_constraints
  repair_setup_by_mode $setup_margin
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    # The hold cells of this round stand where legalization puts them, up to
    # 400 um from the SRAM inputs that they drive (run 044: lane 11's A_MEN
    # and A_WEN at 0.63 ns), so their wires are repaired once they stand.
    join_fences
    detailed_placement
    estimate_parasitics -placement
    repair_electrical $electrical_margin
  }
  join_fences
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
  set router_violations [count_router_violations [stage_file reports/6_eco.drc]]
  filler_placement [setting FILL_CELLS]
  global_connect

  # SECOND ROUND
  # The first round's cells and wires are extracted, and what they left
  # failing is repaired once more on that extraction. On run 055's final
  # revision the first round ended at -0.17 ns on a clock gate's enable,
  # which its own estimate had read at +0.11 ns before its hold cells.
  # With ECO_HOLD_FLOOR set, a round also follows while the fast hold on
  # the last extraction stays under it; empty stops at a hold of zero.
  set hold_floor [expr {[setting ECO_HOLD_FLOOR] ne "" ? [setting ECO_HOLD_FLOOR] : 0}]
  for {set round 2} {$round <= [setting ECO_ROUNDS]} {incr round} {
    set spef [stage_file 6_eco_round.spef]
    write_def [stage_file 6_eco_round.def]
    exec env EXTRACT_DEF=[stage_file 6_eco_round.def] EXTRACT_SPEF=$spef {*}[setting EXTRACT_CMD] \
      -log [stage_file logs/6_eco_round${round}_extract.log] flow/pxa/extract.tcl > /dev/null 2>@1
    foreach corner {slow fast} {
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [setting RC_SCALE_$corner] PF/" $spef > [stage_file 6_eco_round.$corner.spef]
    }
    read_parasitics [stage_file 6_eco_round.slow.spef] [stage_file 6_eco_round.fast.spef]
    read_constraints
    report_stage 6_eco_round$round
    # The SRAMs' outputs stand over their own tiny capacitance limit with
    # any wire, which no repair changes and sign-off does not judge, so they
    # are left out of the count.
    set file [open [stage_file reports/6_eco_round$round.drv]]
    set electrical [llength [lmap line [split [read $file] \n] {
      expr {[string match *VIOLATED* $line] && ![string match *u_macro/* $line] ? 1 : [continue]}
    }]]
    close $file
    set setup [expr {min([mode_worst_setup func], [mode_worst_setup shift])}]
    if {$setup >= 0 && [worst_slack -min] >= $hold_floor && !$electrical} break
    remove_fillers
    global_route -start_incremental
    if {[remove_reset_chains] || $electrical} {
      repair_electrical $electrical_margin
    }
    if {$setup < 0} {
      repair_setup_by_mode $setup_margin
    }
    if {[worst_slack -min] < $hold_floor} {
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
}
# ELECTRICAL CHECK ON THE LAST ROUTING
# The rounds judge slew and capacitance before their own last routing, and
# leave the SRAM outputs out, whose Liberty limit this tool reads a
# thousand times tighter than sign-off does. With ECO_FINAL_ELECTRICAL = 1
# the routed result is extracted once more: the driver of each pin over its
# slew limit on that extraction is made stronger, and each SRAM output with
# a load more than ECO_SRAM_OUTPUT_REACH um away, or more than
# ECO_SRAM_OUTPUT_LOAD pF on its net, gets a buffer at its pin, and
# the touched nets are routed again, twice at most. Run 077 ended its
# rounds with a scan-enable buffer at 4.4 ns of slew behind a detour, and
# 14 SRAM outputs over sign-off's 64 fF (112 fF at most), each with a load
# 420 to 530 um away. Empty leaves the layout as the rounds end it.
proc pin_reach {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set far 0
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $far
}
if {[setting ECO_FINAL_ELECTRICAL] eq "1"} {
  set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
  set serial 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set spef [stage_file 6_eco_check.spef]
    write_def [stage_file 6_eco_check.def]
    exec env EXTRACT_DEF=[stage_file 6_eco_check.def] EXTRACT_SPEF=$spef {*}[setting EXTRACT_CMD] \
      -log [stage_file logs/6_eco_check${pass}_extract.log] flow/pxa/extract.tcl > /dev/null 2>@1
    foreach corner {slow fast} {
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [setting RC_SCALE_$corner] PF/" $spef > [stage_file 6_eco_check.$corner.spef]
    }
    read_parasitics [stage_file 6_eco_check.slow.spef] [stage_file 6_eco_check.fast.spef]
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    with_output_to_variable slews { report_check_types -max_slew -violators }
    read_constraints
    set drivers {}
    foreach line [split $slews \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [lindex $line 0]
      if {[string match *u_macro/* $pin]} continue
      set found [get_pins -quiet $pin]
      if {$found eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $found] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set cell [[$inst getMaster] getName]
      if {![dict exists $stronger $cell]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $cell]]
      incr resized
    }
    set buffered 0
    set master [[ord::get_db] findMaster [setting MACRO_INPUT_BUFFER]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set found [get_nets -quiet [$net getName]]
        if {$found eq ""} { error "eco: SRAM output net [$net getName] not found in the timing graph" }
        with_output_to_variable net_report { report_net -digits 4 $found }
        if {![regexp {Total capacitance: *[0-9.]+-?([0-9.]*)} $net_report -> load]} {
          error "eco: no capacitance in the report of [$net getName]"
        }
        if {$load eq ""} { regexp {Total capacitance: *([0-9.]+)} $net_report -> load }
        if {$load <= [setting ECO_SRAM_OUTPUT_LOAD] && [pin_reach $iterm] <= [dbu [setting ECO_SRAM_OUTPUT_REACH]]} continue
        lassign [$iterm getAvgXY] ok x y
        set buffer [odb::dbInst_create $block $master "sram_output_[incr serial]"]
        set branch [odb::dbNet_create $block "sram_output_${serial}_net"]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          $load disconnect
          $load connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered
      }
    }
    puts "eco: electrical check $pass on the extraction: [dict size $drivers] drivers of slow pins, $resized made stronger, $buffered SRAM outputs buffered"
    if {!$resized && !$buffered} break
    remove_fillers
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
    set router_violations [count_router_violations [stage_file reports/6_eco.drc]]
    filler_placement [setting FILL_CELLS]
    global_connect
  }
}

# LAST SETUP SIZING
# With ECO_SIZING_DELAY set, the routed result is extracted again and every
# cell on a path that still fails setup whose own delay exceeds a limit is
# made stronger in place, buffers and inverters to 4x or more and other
# cells one size up, and the touched nets are routed again, three times at
# most. ECO_SIZING_DELAY gives the limit of each pass in ns, the last one
# for the passes after it. Run 105's rounds ended at -0.442 ns on 16
# endpoints behind 1x buffers and gates that drove 0.2 pF of routed wire
# (about 1 ns each), which the rounds' repairs, timing their own estimates,
# left in place. The one path left after them was a MAC lane's adder, with
# no cell over 0.3 ns.
proc stronger_master {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} { return "" }
  set sizes [expr {[regexp {_(buf|inv)$} $base] ? {4 8 16} : {2 4}}]
  foreach candidate $sizes {
    if {$candidate > $size && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} { return ${base}_$candidate }
  }
  return ""
}
if {[setting ECO_SIZING_DELAY] ne ""} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set spef [stage_file 6_eco_sizing.spef]
    write_def [stage_file 6_eco_sizing.def]
    exec env EXTRACT_DEF=[stage_file 6_eco_sizing.def] EXTRACT_SPEF=$spef {*}[setting EXTRACT_CMD] \
      -log [stage_file logs/6_eco_sizing${pass}_extract.log] flow/pxa/extract.tcl > /dev/null 2>@1
    foreach corner {slow fast} {
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [setting RC_SCALE_$corner] PF/" $spef > [stage_file 6_eco_sizing.$corner.spef]
    }
    read_parasitics [stage_file 6_eco_sizing.slow.spef] [stage_file 6_eco_sizing.fast.spef]
    read_constraints
    set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set limit [lindex [setting ECO_SIZING_DELAY] [expr {min($pass, [llength [setting ECO_SIZING_DELAY]]) - 1}]]
    set slow {}
    foreach path_end $failing {
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if {$arrival - $previous > $limit && ![string match RM_* $master] && ![string match *dlygate* $master]} {
            dict set slow [get_full_name [get_cells -of_objects $pin]] 1
          }
        }
        set previous $arrival
      }
    }
    set resized 0
    foreach name [dict keys $slow] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} { set inst [$block findInst $name] }
      if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
    puts "eco: setup sizing $pass on the extraction: [llength $failing] failing endpoints, [dict size $slow] cells over $limit ns, $resized made stronger"
    if {!$resized} break
    remove_fillers
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
    set router_violations [count_router_violations [stage_file reports/6_eco.drc]]
    filler_placement [setting FILL_CELLS]
    global_connect
  }
}

set antenna_violations [check_antennas -report_file [stage_file reports/6_eco.antenna]]

# ANTENNAS AND ROUTER VIOLATIONS LEFT
# The rounds' rerouting can break antenna rules again on long nets and leave
# a few router violations, which their repairs do not look at: run 075 ended
# its rounds with 19 antenna nets and 2 cut spacings. Diodes are added and
# the touched wires routed again, three times at most. A layout that the
# rounds leave clean does not enter this loop.
for {set pass 1} {$pass <= 3 && ($antenna_violations > 0 || $router_violations > 0)} {incr pass} {
  remove_fillers
  if {$antenna_violations > 0} {
    repair_antennas [setting ANTENNA_DIODE] -iterations 5 -ratio_margin [setting ANTENNA_MARGIN]
  }
  detailed_route -output_drc [stage_file reports/6_eco.drc] -bottom_routing_layer Metal1 -top_routing_layer Metal5
  set router_violations [count_router_violations [stage_file reports/6_eco.drc]]
  filler_placement [setting FILL_CELLS]
  global_connect
  set antenna_violations [check_antennas -report_file [stage_file reports/6_eco.antenna]]
  puts "eco: pass $pass after the rounds left $router_violations router and $antenna_violations antenna violations"
}

# FINAL
# The database and the DEF are written before extraction, which drops the
# router's patches. The report stage times the routed layout's extraction.
save_stage 6_eco 1
file mkdir [stage_file final]
write_def [stage_file final/[setting TOP].def]
write_verilog [stage_file final/[setting TOP].v]
report_stage 6_eco_repaired
note_route_checks 6_eco $router_violations $antenna_violations
