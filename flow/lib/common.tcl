# SETTINGS
proc setting {name} {
  return $::env($name)
}

proc stage_file {name} {
  return [file join $::env(BUILD_DIR) $name]
}

# HOOKS
# Hooks hold what only one tool offers. A missing hook is skipped.
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[llength [info commands hook_$name]]} {
    hook_$name
  }
}

# KIT
proc read_kit {} {
  read_lef [setting TECH_LEF]
  read_lef [setting CELL_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat [setting SLOW_LIBS] [setting MACRO_SLOW_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [setting FAST_LIBS] [setting MACRO_FAST_LIBS]] {
    read_liberty -corner fast $lib
  }
}

# Both modes are timed in every stage, each at both corners, so that hold
# repair also covers the scan paths, which the functional constraints leave
# untimed. The first mode named takes over the corners' scenes.
proc read_constraints {} {
  set_mode func
  read_sdc constraints/pxa_func.sdc
  memory_hold_margin
  set_mode shift
  read_sdc constraints/pxa_shift.sdc
  memory_hold_margin
  foreach corner {slow fast} {
    if {"shift_$corner" ni [scene_names]} {
      define_scene shift_$corner -mode shift -liberty [concat [setting [string toupper $corner]_LIBS] \
        [setting MACRO_[string toupper $corner]_LIBS]]
    }
  }
  set_mode func
  source [setting LAYER_RC]
  set_dont_use [setting DONT_USE]
}

proc scene_names {} {
  return [lmap scene [sta::scenes] { $scene name }]
}

# The SRAMs' hold times are long and move with their clock pins' arrival, so
# the flow asks for extra hold slack at their clock pins. This margin is the
# flow's own and is not part of the constraints, so the last report, which
# sign-off's figures are compared with, leaves it out.
proc memory_hold_margin {} {
  if {[setting STAGE] eq "report"} return
  set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
  set clocks [get_pins -of_objects $memories -filter "name =~ ?_CLK"]
  set_clock_uncertainty -hold [expr {0.05 + [setting HOLD_MARGIN]}] $clocks
}

# STAGES
proc load_stage {db} {
  read_kit
  read_db [stage_file $db]
  read_constraints
  set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
  run_hook after_load
}

proc save_stage {name {def 0}} {
  write_db [stage_file $name.odb]
  if {$def} {
    write_def [stage_file $name.def]
  }
}

# FENCES
# Repair and clock cells are made outside the streets' groups. Before the
# legalizer runs, each of them takes the group of the street in which it
# stands, or of the halo beside it, and one outside every street leaves its
# group. A unit's own cells keep the street that the floorplan gave them:
# when they joined the street where they stood, converter cells at the edge
# of the converter band and its clock gate moved into lane streets (run 034).
proc join_fences {} {
  set block [ord::get_db_block]
  set reach [dbu [setting FENCE_REACH]]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $group]
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    # A unit's own cell stays in its street even where the global placer
    # left it outside: the legalizer brings it back.
    if {[odb::dbBoolProperty_find $inst unit_fence] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set found NULL
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        set found $group
        break
      }
    }
    set current [$inst getGroup]
    if {$current eq $found} continue
    if {$current ne "NULL"} {
      $current removeInst $inst
      incr left
    }
    if {$found ne "NULL"} {
      $found addInst $inst
      incr joined
    }
  }
  puts "fences: $joined cells joined a street, $left left one"
}

# RESET TREES
# Most units reset synchronously, so each synchronized reset is a data net to
# thousands of registers. Its buffer tree from repair_design meets the period,
# but setup repair rebuilds it into long chains of inverters, so the tree's
# nets are kept as they are once it is built.
proc keep_reset_trees {pattern} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      incr kept
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        if {![regexp {^sg13g2_(buf|inv|mux2)_} [$master getName]]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  puts "resets: $kept nets of the reset trees kept"
}

# A kept tree's buffers and inverters of less drive than the named cells
# take them. Sized for placement's wire estimate, 1x and 2x buffers in a
# long reset tree lose several times their delay once the wires are routed,
# and the tree is then kept from repair.
proc strengthen_reset_trees {pattern cells} {
  set block [ord::get_db_block]
  set strong {}
  foreach name $cells {
    regexp {^sg13g2_(buf|inv)_(\d+)$} $name -> kind drive
    dict set strong $kind [list [[ord::get_db] findMaster $name] $drive]
  }
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set nets [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {![$load isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        if {![regexp {^sg13g2_(buf|inv|mux2)_(\d+)$} [$master getName] -> kind drive]} continue
        if {[dict exists $strong $kind] && $drive < [lindex [dict get $strong $kind] 1]} {
          $cell swapMaster [lindex [dict get $strong $kind] 0]
          incr changed
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  puts "resets: $changed buffers and inverters of the reset trees made stronger"
}

# A reset synchronizer whose loads span the die stands in the macro-free
# strip nearest the core's centre, at half its height, while the cells are
# placed around it. Left to the placer, it follows the largest units' pull
# to one side, and its tree then misses the period at the far side.
proc hold_in_centre_channel {pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set strip_x ""
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      set middle [expr {($x + $low) / 2}]
      if {$strip_x eq "" || abs($middle - $centre_x) < abs($strip_x - $centre_x)} { set strip_x $middle }
    }
    set x [expr {max($x, $high)}]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    $inst setLocation $strip_x $centre_y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  if {![llength $held]} { error "placement: no cell matches $pattern" }
  puts [format "resets: %d cells of %s held at (%.1f, %.1f)" [llength $held] $pattern [microns $strip_x] [microns $centre_y]]
  return $held
}

# REPORTS
proc report_stage {name} {
  set reports [stage_file reports]
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/$name.setup
  report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/$name.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv
  set summary [open $reports/$name.summary w]
  foreach corner {slow fast} {
    puts $summary [format "%-5s setup wns %8.3f tns %10.2f  hold wns %8.3f tns %10.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "cell area %.0f um2, %d instances" [cell_area] [llength [[ord::get_db_block] getInsts]]]
  close $summary
  set shift [open $reports/$name.shift w]
  foreach corner {slow fast} {
    puts $shift [format "shift %-5s setup wns %8.3f  hold wns %8.3f tns %10.2f" $corner \
      [worst_slack -max -scene shift_$corner] [worst_slack -min -scene shift_$corner] \
      [total_negative_slack -min -scene shift_$corner]]
  }
  close $shift
  report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 10 -digits 3 > $reports/$name.shift_hold
}

proc count_router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
  }
  return $count
}

# The router's counts wait in a file of their own until the stage's timing
# report is written on the extracted layout.
proc note_route_checks {name router_violations antenna_violations} {
  set file [open [stage_file reports/$name.routed] w]
  puts $file "router violations $router_violations, antenna violations $antenna_violations"
  close $file
}

proc append_route_checks {name} {
  set file [open [stage_file reports/$name.routed]]
  set line [gets $file]
  close $file
  if {![regexp {^router violations \d+, antenna violations \d+$} $line]} {
    error "reports/$name.routed: no router counts"
  }
  set summary [open [stage_file reports/$name.summary] a]
  puts $summary $line
  close $summary
}

# PARASITICS
# Each scene reads the extraction at its corner, the slow corner at maximum
# and the fast one at minimum RC, as sign-off times them.
proc read_parasitics {slow fast} {
  foreach scene [scene_names] {
    read_spef -corner $scene [expr {[string match *fast $scene] ? $fast : $slow}]
  }
}

# DICTIONARIES
proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

# GEOMETRY
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instance names keep the RTL hierarchy, with escaped brackets in the database.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($micron * $micron)}]
}
