# SCAN FLOPS
# Each plain flop is replaced by the scan flop of the same drive, under the
# same name, with its scan enable on the scan_en port.
proc swap_scan_flops {pairs} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swap {}
  foreach pair $pairs {
    lassign [split $pair :] plain scan
    dict set swap $plain [$db findMaster $scan]
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swap $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $swap $master] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# CLOCK DOMAINS
# A flop's clock is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# A chain runs up the left half of its strip and down the right half, so that
# both of its ends lie at the south edge next to its scan ports.
proc order_strip {flops} {
  set placed [lmap inst $flops { list $inst {*}[inst_center $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set left [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set right [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $left $right] { lindex $entry 0 }]
}

proc first_stage {inst patterns} {
  set name [plain_name $inst]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest earlier flop that is not one.
proc keep_last_stage_clear {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index] $patterns]} break
  }
  if {$index < 0 || $index == $last} { return $chain }
  set moved [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $moved]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port loses whatever tied it low in the netlist and gets a
# buffer from the last flop of its chain.
proc drive_scan_output {index net buffer_master} {
  set block [ord::get_db_block]
  set port [port_net "scan_out\[$index\]"]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port
}

proc stitch_scan_chains {chains apb_chain patterns buffer_master {report ""}} {
  set core {}
  set apb {}
  foreach inst [scan_flops] {
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
      core_clk { lappend core $inst }
      pclk { lappend apb $inst }
      default { error "scan: [plain_name $inst] has no clock from core_clk or pclk" }
    }
  }

  set core_chains [expr {$chains - 1}]
  set core [lmap entry [lsort -integer -index 1 [lmap inst $core { list $inst {*}[inst_center $inst] }]] { lindex $entry 0 }]
  set order {}
  set start 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {(($chain + 1) * [llength $core]) / $core_chains}]
    dict set order $chain [order_strip [lrange $core $start [expr {$end - 1}]]]
    set start $end
  }
  dict set order $apb_chain [order_strip $apb]

  set lines {}
  dict for {chain flops} $order {
    set flops [keep_last_stage_clear $flops $patterns]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_output $chain $previous $buffer_master
    lappend lines [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
      [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
  }
  puts "scan: [llength $core] core_clk flops in $core_chains chains, [llength $apb] pclk flops in chain $apb_chain"
}

# SCAN ENABLE TREE
# The buffers and inverters that the placer left between a port and its
# loads give way to a tree of buffers, each driving at most fanout pins of
# the level below from the centre of its group. The groups are made by
# halving the loads along the longer side of their box.
proc enable_groups {items fanout} {
  if {[llength $items] <= $fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set first [expr {$fanout * (($groups + 1) / 2)}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [enable_groups [lrange $sorted $first end] $fanout]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc build_enable_tree {port fanout masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  # loads, with the number of inverters that lie before each
  set old_cells {}
  set loads {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        lappend old_cells $inst
        set out [driven_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inverted ^ ($kind eq "inv")}]]
        }
      } else {
        if {$inverted} { error "scan enable tree: [$inst getName] takes $port inverted" }
        lappend loads $iterm
      }
    }
  }

  # the old tree goes, and every load hangs on the port's net
  foreach inst $old_cells {
    set out [driven_net $inst]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $root} { odb::dbNet_destroy $out }
  }
  set items {}
  foreach iterm $loads {
    $iterm connect $root
    lassign [inst_center [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }

  # levels of buffers, from the loads up
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set serial 0
    foreach group [enable_groups $items $fanout] {
      set name [format "%s_tree_%d_%d" $port $level $serial]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      set x [expr {$sx / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sy / [llength $group] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $root
      lappend next [list [$inst findITerm A] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      incr serial
      incr count
    }
    set items $next
    incr level
  }
  puts [format "scan enable: %d loads, %d old cells removed, %d buffers in %d levels" \
    [llength $loads] [llength $old_cells] $count $level]
}

# The electrical repair sizes the tree's buffers for slew alone, and its
# repeaters on long wires are the smallest, which left the tree 10 ns deep
# at the slow corner. With raise set, its buffers are raised to at least 4x
# drive, 8x above the first two levels and 2x at the leaves. The tree is
# then held as it stands, since timing repair would size it down again on
# its slack.
proc hold_enable_tree {port raise} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set cells 0
  set raised 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
      if {$raise && $kind eq "buf"} {
        set name [$inst getName]
        set least [expr {[regexp "^${port}_tree_0_" $name] ? 2 : [regexp "^${port}_tree_1_" $name] ? 4 : \
          [regexp "^${port}_tree_" $name] ? 8 : 4}]
        if {$drive < $least} {
          $inst swapMaster [$db findMaster sg13g2_buf_$least]
          incr raised
        }
      }
      $inst setDoNotTouch 1
      incr cells
      set out [driven_net $inst]
      if {$out ne "NULL"} { lappend queue $out }
    }
  }
  puts "scan enable: $cells cells of the tree held, $raised of them raised"
}
