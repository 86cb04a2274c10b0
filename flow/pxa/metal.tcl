source flow/lib/common.tcl
source flow/lib/spares.tcl
source flow/lib/metal.tcl

# START DATABASE
# The routed layout of the revision that the change applies to. Nothing
# here adds, moves or resizes a cell.
read_kit
read_db [setting METAL_START]
set block [ord::get_db_block]
set work [stage_file metal]
file mkdir $work [stage_file reports] [stage_file logs]
set started [clock seconds]

# CHANGE
set changes [metal_read_change [setting ECO_CHANGE]]
set kinds [metal_spare_masters]
set pin_lines {}
set cell_lines {}
foreach change $changes {
  set where "[setting ECO_CHANGE]:[dict get $change line]"
  if {[dict get $change type] eq "pin"} {
    set inst [metal_find_inst [dict get $change inst]]
    if {$inst eq "NULL"} { error "metal: $where: no instance [dict get $change inst]" }
    if {[spare_cell $inst]} { error "metal: $where: [dict get $change inst] is a spare, use a cell line" }
    set iterm [$inst findITerm [dict get $change pin]]
    if {$iterm eq "NULL" || [metal_supply_pin $iterm]} { error "metal: $where: [dict get $change inst] has no signal pin [dict get $change pin]" }
    set ref [metal_resolve_ref [dict get $change ref] $where]
    if {[lindex $ref 0] eq "tie"} { error "metal: $where: a tie level belongs to a spare's cluster, not to [dict get $change inst]" }
    lappend pin_lines [list $iterm $ref $where]
  } else {
    set kind [dict get $change kind]
    if {![dict exists $kinds $kind]} { error "metal: $where: unknown kind $kind, not one of [dict keys $kinds]" }
    set master [[ord::get_db] findMaster [dict get $kinds $kind]]
    set refs {}
    dict for {pin text} [dict get $change pins] {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} { error "metal: $where: [$master getName] has no signal pin $pin" }
      if {[$mterm getSigType] eq "CLOCK"} { error "metal: $where: the clock pin $pin stays on its leaf, give clock=NAME" }
      dict set refs $pin [metal_resolve_ref $text $where]
    }
    if {[dict get $change clock] ne "" && $kind ne "flop"} { error "metal: $where: clock= is for a flop" }
    lappend cell_lines [list $change $refs $where]
  }
}

# TARGET POINTS
# A new net's known pins: the existing cells that pin lines move onto it,
# and the spares chosen for earlier cell lines.
set new_net_points {}
foreach line $pin_lines {
  lassign $line iterm ref
  if {[lindex $ref 0] eq "new"} { dict lappend new_net_points [lindex $ref 1] [metal_center [$iterm getInst]] }
}

# SPARE CHOICE
set free [metal_free_spares]
set size [dbu 20]
set margin [dbu [setting METAL_SUPPLY_MARGIN]]
set supply [metal_supply_boxes {Metal2 Metal3 Metal4 Metal5} $size]
set reach [dbu [setting METAL_SPARE_REACH]]
set initial_points $new_net_points
set excluded {}
set fresh {}
set released {}
set tried_release {}
set force_reroute {}
set attempts [setting METAL_ATTEMPTS]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set new_net_points $initial_points
  set chosen {}
  set used $excluded
  foreach line $cell_lines {
    lassign $line change refs where
    set kind [dict get $change kind]
    if {[llength [dict get $change at]]} {
      lassign [dict get $change at] x y
      set target [list [dbu $x] [dbu $y]]
    } else {
      set points {}
      dict for {pin ref} $refs {
        lappend points {*}[metal_ref_points $ref [dict get $change pins $pin] $new_net_points]
      }
      if {![llength $points]} { error "metal: $where: no pin of [dict get $change name] is on a net with a place, give at=X,Y" }
      set target [list [expr {round([::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
        [expr {round([::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]]
    }
    lassign $target tx ty
    set candidates {}
    foreach entry [dict_value $free $kind {}] {
      lassign $entry inst cluster
      lassign [metal_center $inst] x y
      lappend candidates [list [expr {hypot($x - $tx, $y - $ty)}] $inst $cluster]
    }
    set rejected {}
    set pick {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance inst cluster
      if {$distance > $reach} break
      if {[dict exists $used [$inst getName]]} {
        if {[dict exists $excluded [$inst getName]]} { dict incr rejected "without a way into a pin" }
        continue
      }
      if {[metal_under_supply $inst $supply $size $margin]} { dict incr rejected "under a supply strap"; continue }
      if {[dict get $change clock] ne ""} {
        set port [metal_clock_port [[$inst findITerm CLK] getNet]]
        if {$port ne [dict get $change clock]} { dict incr rejected "clock from [expr {$port eq {} ? {no port} : $port}]"; continue }
      }
      # pins leaving their tie net
      set leaving {}
      dict for {pin ref} $refs {
        set iterm [$inst findITerm $pin]
        set tie [metal_tie_net [$iterm getNet]]
        if {![llength $tie]} continue
        if {[lindex $ref 0] eq "tie" && [lindex $ref 1] eq [lindex $tie 1]} continue
        dict lappend leaving [[$iterm getNet] getName] $iterm
      }
      set clean 1
      dict for {name iterms} $leaving {
        set plan [metal_prune [$block findNet $name] $iterms]
        if {[dict get $plan metal1] || [dict get $plan touching]} { set clean 0 }
        foreach pair [dict get $plan joined] {
          lassign $pair first second
          if {[dict get $refs [[$first getMTerm] getName]] ne [dict get $refs [[$second getMTerm] getName]]} { set clean 0 }
        }
      }
      if {!$clean} { dict incr rejected "Metal1 wire of a tie net on a freed pin"; continue }
      set pick [list $inst $cluster $distance]
      break
    }
    if {![llength $pick]} {
      set reasons [join [lmap {reason count} $rejected { string cat "$count $reason" }] ", "]
      error [format "metal: %s: no free %s spare within %s um of (%.1f, %.1f) um for %s%s" $where $kind [setting METAL_SPARE_REACH] \
        [microns $tx] [microns $ty] [dict get $change name] [expr {$reasons eq "" ? "" : " (passed over: $reasons)"}]]
    }
    lassign $pick inst cluster distance
    dict set used [$inst getName] 1
    lappend chosen [list [dict get $change name] $kind $inst $cluster $refs $distance $target]
    set reasons [join [lmap {reason count} $rejected { string cat "$count $reason" }] ", "]
    puts [format "metal: %s is %s, %.1f um from its target%s" [dict get $change name] [$inst getName] [microns $distance] \
      [expr {$reasons eq "" ? "" : " (passed over: $reasons)"}]]
    dict for {pin ref} $refs {
      if {[lindex $ref 0] eq "new"} { dict lappend new_net_points [lindex $ref 1] [metal_center $inst] }
    }
  }

  # CONNECTIONS
  # Every pin's new net, resolved on the start database; a tie level takes
  # the cluster's tie net that the pin is on, or the least loaded one.
  set fanout [setting SPARE_TIE_FANOUT]
  set tie_loads {}
  foreach net [$block getNets] {
    if {[llength [metal_tie_net $net]]} { dict set tie_loads [$net getName] [expr {[llength [$net getITerms]] - 1}] }
  }
  set connections {}
  foreach line $pin_lines {
    lassign $line iterm ref where
    lappend connections [list $iterm $ref $where]
  }
  foreach spare $chosen {
    lassign $spare name kind inst cluster refs
    dict for {pin ref} $refs {
      set iterm [$inst findITerm $pin]
      if {[lindex $ref 0] eq "tie"} {
        set level [lindex $ref 1]
        set tie [metal_tie_net [$iterm getNet]]
        if {[lindex $tie 1] eq $level} continue
        set best {}
        dict for {net_name loads} $tie_loads {
          if {![regexp "^spare_${cluster}_${level}_\\d+\$" $net_name] || $loads >= $fanout} continue
          if {![llength $best] || $loads < [lindex $best 1]} { set best [list $net_name $loads] }
        }
        if {![llength $best]} { error "metal: $name: no $level tie net of cluster $cluster below a fanout of $fanout" }
        dict incr tie_loads [lindex $best 0]
        set ref [list net [$block findNet [lindex $best 0]]]
      }
      lappend connections [list $iterm $ref "$name ($pin)"]
    }
  }

  # Nets that lose pins, that gain pins, and that are new
  set losing {}
  set gaining {}
  foreach connection $connections {
    lassign $connection iterm ref where
    set old [$iterm getNet]
    if {[lindex $ref 0] eq "net" && $old eq [lindex $ref 1]} continue
    if {$old ne "NULL"} {
      if {[$old isSpecial] || [$old getSigType] in {POWER GROUND CLOCK}} { error "metal: $where: [metal_iterm_name $iterm] is on [$old getName], which stays as it is" }
      dict lappend losing [$old getName] $iterm
    }
    if {[lindex $ref 0] eq "net"} {
      set net [lindex $ref 1]
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { error "metal: $where: [$net getName] stays as it is" }
      dict lappend gaining [$net getName] $iterm
    } else {
      dict lappend gaining [lindex $ref 1] $iterm
    }
  }

  # BRANCHES TO TAKE AWAY
  # Planned on the start database, all pins that leave a net at once
  set pruning {}
  dict for {name iterms} $losing {
    set plan [metal_prune [$block findNet $name] $iterms $fresh]
    if {[dict get $plan metal1] || [dict get $plan touching] || $name in $force_reroute} {
      set plan [metal_prune_reroute [$block findNet $name] $iterms]
      puts "metal: [join [lmap i $iterms { metal_iterm_name $i }]] leave $name, whose upper wiring is laid again"
    }
    if {[dict get $plan metal1]} { error "metal: freeing [join [lmap i $iterms { metal_iterm_name $i }]] from $name would change Metal1 wire" }
    if {[dict get $plan touching]} { error "metal: the wire of $name goes on through [join [lmap i $iterms { metal_iterm_name $i }]], which cannot leave it without new wire on Metal1" }
    dict set pruning $name $plan
  }

  # EDITS
  # Kept so that an attempt whose spares the router cannot reach is undone
  set applied {}
  set created {}
  set saved {}
  foreach connection $connections {
    lassign $connection iterm ref where
    set old [$iterm getNet]
    if {[lindex $ref 0] eq "net"} {
      set net [lindex $ref 1]
      if {$old eq $net} continue
    } else {
      set net [$block findNet [lindex $ref 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $ref 1]]
        $net setSigType SIGNAL
        lappend created $net
      }
    }
    metal_reconnect $iterm $net
    lappend applied [list $iterm $old $net]
  }
  dict for {name plan} $pruning {
    set net [$block findNet $name]
    set copy [odb::dbNet_create $block metal_saved_[llength $saved]]
    [odb::dbWire_create $copy] append [$net getWire]
    lappend saved $net $copy
    metal_encode_items $net [dict get $plan kept]
  }
  set carried_pins {}
  dict for {name plan} $pruning {
    foreach pair [dict get $plan joined] {
      lassign $pair first second
      if {[$first getNet] ne [$second getNet]} {
        error "metal: [metal_iterm_name $first] and [metal_iterm_name $second] share Metal1 wire but go to different nets"
      }
    }
    dict for {iterm stub} [dict get $plan carried] {
      set net [$iterm getNet]
      set vias {}
      foreach item $stub {
        if {[lindex $item 0] eq "via"} { lappend vias [lrange $item 3 5] }
      }
      dict lappend carried_pins [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $vias]
      if {$net ni $created && $net ni $saved && [$net getWire] ne "NULL"} {
        set copy [odb::dbNet_create $block metal_saved_[llength $saved]]
        [odb::dbWire_create $copy] append [$net getWire]
        lappend saved $net $copy
      }
      metal_encode_items $net $stub 1
    }
  }

  # Each net keeps one driver.
  foreach name [lsort -unique [concat [dict keys $gaining] [dict keys $losing]]] {
    set net [$block findNet $name]
    if {[dict exists $losing $name] && ![dict exists $gaining $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set drivers [llength [lmap i [$net getITerms] { expr {[$i isOutputSignal] ? 1 : [continue]} }]]
    incr drivers [llength [lmap b [$net getBTerms] { expr {[$b getIoType] eq "INPUT" ? 1 : [continue]} }]]
    if {$drivers != 1} { error "metal: net $name has $drivers drivers after the change" }
  }

  # ROUTING PLAN
  # A net that gains pins keeps its wiring, and the new pins are routed to
  # the nearest pin that it had. The router's window covers the new pins and
  # those anchors with a margin.
  set window {}
  set plan_nets {}
  dict for {name iterms} $gaining {
    set net [$block findNet $name]
    set points [lmap iterm $iterms { metal_center [$iterm getInst] }]
    foreach point $points { set window [metal_grow $window $point] }
    set new_pins [lmap iterm $iterms { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set old {}
    foreach iterm [$net getITerms] {
      if {$iterm ni $iterms} { lappend old $iterm }
    }
    if {![llength $old]} {
      dict set plan_nets $name [list new $new_pins {}]
      continue
    }
    set cx [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
    set cy [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
    set best {}
    foreach iterm $old {
      lassign [metal_center [$iterm getInst]] x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {![llength $best] || $distance < [lindex $best 1]} { set best [list $iterm $distance] }
    }
    set anchor [lindex $best 0]
    set window [metal_grow $window [metal_center [$anchor getInst]]]
    dict set plan_nets $name [list gain $new_pins [list [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {round($cx)}] [expr {round($cy)}]]]
  }
  set grow [dbu [setting METAL_WINDOW_MARGIN]]
  lassign $window x1 y1 x2 y2
  set die [$block getDieArea]
  set window [list [expr {max([$die xMin], $x1 - $grow)}] [expr {max([$die yMin], $y1 - $grow)}] \
    [expr {min([$die xMax], $x2 + $grow)}] [expr {min([$die yMax], $y2 + $grow)}]]
  # A net that a pin leaves only with its upper wiring laid again
  dict for {name plan} $pruning {
    if {![dict exists $plan reroute]} continue
    set new_pins [expr {[dict exists $plan_nets $name] ? [lindex [dict get $plan_nets $name] 1] : {}}]
    dict set plan_nets $name [list reroute $new_pins {}]
    set bbox [[[$block findNet $name] getWire] getBBox]
    lassign $window x1 y1 x2 y2
    set window [list [expr {min($x1, [$bbox xMin] - $grow)}] [expr {min($y1, [$bbox yMin] - $grow)}] \
      [expr {max($x2, [$bbox xMax] + $grow)}] [expr {max($y2, [$bbox yMax] + $grow)}]]
  }

  # Neighbours released by an earlier attempt have their upper wiring laid
  # again, reached at their Via1.
  lassign $window wx1 wy1 wx2 wy2
  foreach name $released {
    set wire [[$block findNet $name] getWire]
    set bbox [$wire getBBox]
    if {[$bbox xMin] < $wx1 || [$bbox xMax] > $wx2 || [$bbox yMin] < $wy1 || [$bbox yMax] > $wy2} continue
    if {[dict exists $plan_nets $name] || [dict exists $losing $name]} continue
    dict set plan_nets $name [list reroute {} {}]
  }
  set file [open $work/plan.tcl w]
  puts $file [list set window $window]
  puts $file [list set nets $plan_nets]
  puts $file [list set carried $carried_pins]
  close $file
  write_def $work/scratch.def
  puts "metal: [llength $connections] pins, [dict size $losing] nets lose pins, [dict size $gaining] gain them; set up in [expr {[clock seconds] - $started}] s"

  # ROUTING
  # A scratch session from the DEF holds every other net as fixed shapes and
  # routes only the new connections on Metal2 to Metal5.
  set routed_at [clock seconds]
  file delete -force $work/routed.tcl $work/routed.tcl.anchors
  set log [stage_file logs/7_metal_route.log]
  catch {
    exec env METAL_PLAN=$work/plan.tcl METAL_SCRATCH_DEF=$work/scratch.def METAL_ROUTED=$work/routed.tcl METAL_DRC=[stage_file reports/7_metal_route.drc] \
      {*}[setting PNR_CMD] -log $log flow/lib/metal_route.tcl > /dev/null 2>@1
  }
  puts "metal: attempt $attempt routed in [expr {[clock seconds] - $routed_at}] s"
  if {[file exists $work/routed.tcl]} break

  # A spare pin that the router cannot reach, often under a wire that stays,
  # passes its spare over, and the attempt is undone.
  set file [open $log]
  set unreachable [lsort -unique [regexp -all -inline {No access point for \S+} [read $file]]]
  close $file
  set again 0
  set anchors {}
  if {[file exists $work/routed.tcl.anchors]} {
    set file [open $work/routed.tcl.anchors]
    set anchors [read $file]
    close $file
  }
  foreach entry $unreachable {
    set pin [lindex $entry end]
    if {[string match PIN/metal_anchor_* $pin]} {
      # a pin reached through its old Via1; next time without it
      set anchor [string trimright [file tail $pin] .]
      if {![dict exists $anchors $anchor]} { error "metal: no way into $pin, which stands for no pin" }
      set pin [dict get $anchors $anchor]
      if {[string first / $pin] < 0} { error "metal: no way into a Via1 of $pin, whose upper wiring was to be laid again" }
      set inst [metal_find_inst [file dirname $pin]]
      if {$inst eq "NULL" || ![dict exists $used [$inst getName]]} {
        if {$pin in $fresh} { error "metal: no way into $pin for the router, see [file tail $log]" }
        lappend fresh $pin
        set again 1
        puts "metal: no way into $pin through its old Via1, taken without it"
        continue
      }
    }
    set inst [metal_find_inst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    # a pin that leaves a net whose wiring passes over it goes with that
    # net's upper wiring laid again
    set leaving_net {}
    dict for {name iterms} $losing {
      if {$iterm in $iterms && $name ni $force_reroute} { set leaving_net $name }
    }
    if {$leaving_net ne ""} {
      lappend force_reroute $leaving_net
      set again 1
      puts "metal: no way into $pin past the wiring of $leaving_net, which is laid again"
      continue
    }
    if {$iterm ne "NULL" && ![dict exists $tried_release $pin]} {
      dict set tried_release $pin 1
      set skip [dict create {*}[concat {*}[lmap name [concat $released $force_reroute] { list $name 1 }]]]
      dict for {name entry} $plan_nets {
        if {[lindex $entry 0] ne "reroute"} { dict set skip $name 1 }
      }
      set neighbours [metal_neighbours $iterm [dbu [setting METAL_NEIGHBOUR_DISTANCE]] $window $skip]
      if {[llength $neighbours]} {
        foreach name $neighbours {
          if {[dict exists $losing $name]} { lappend force_reroute $name } else { lappend released $name }
        }
        set again 1
        puts "metal: no way into $pin, [llength $neighbours] nets beside it are laid again: [join $neighbours]"
        continue
      }
    }
    if {$inst ne "NULL" && [dict exists $used [$inst getName]]} {
      if {![dict exists $excluded [$inst getName]]} {
        dict set excluded [$inst getName] 1
        set again 1
      }
      puts "metal: no way into $pin, its spare is passed over"
    } else {
      error "metal: no way into $pin for the router, see [file tail $log]"
    }
  }
  if {!$again} { error "metal: the scratch routing wrote no wiring, see [file tail $log]" }
  foreach entry [lreverse $applied] {
    lassign $entry iterm old net
    metal_reconnect $iterm $old
  }
  foreach {net copy} $saved {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [odb::dbWire_create $net] append [$copy getWire]
    odb::dbNet_destroy $copy
  }
  foreach net $created { odb::dbNet_destroy $net }
}
if {$attempt > $attempts} { error "metal: no routable set of spares in $attempts attempts" }

# NEW WIRING
foreach {net copy} $saved { odb::dbNet_destroy $copy }
set routed {}
set rerouted {}
set start_wiring {}
source $work/routed.tcl
dict for {name items} $routed {
  if {![dict exists $plan_nets $name]} { error "metal: the scratch routing returned wiring of $name, which is not in the plan" }
  foreach item $items {
    if {[lindex $item 0] ne "via" && [lindex $item 1] eq "Metal1"} { error "metal: the new wiring of $name has Metal1 wire" }
  }
  set net [$block findNet $name]
  if {[lindex [dict get $plan_nets $name] 0] eq "reroute"} {
    lappend rerouted $name
    set items_before [metal_wire_items $net]
    dict set start_wiring $name $items_before
    metal_encode_items $net [metal_low_items $items_before]
  }
  metal_encode_items $net $items 1
}
dict for {name entry} $plan_nets {
  if {![dict exists $routed $name]} { error "metal: no wiring came back for $name" }
}

# DEAD VIAS
set dead_vias 0
foreach name [lsort -unique [concat [dict keys $losing] [dict keys $gaining] $rerouted]] {
  incr dead_vias [metal_clear_dead_vias [$block findNet $name]]
}
puts "metal: $dead_vias Via1 left without wire above"

# ROUTER CHECK
# The scratch report also shows the held wiring against its own blockages,
# so the rules are checked again on the result, over the window.
set checked_at [clock seconds]
drt::check_drc -box $window -output_file [stage_file reports/7_metal.drc]
set touched_items {}
foreach name [lsort -unique [concat [dict keys $losing] [dict keys $gaining] $rerouted]] {
  lappend touched_items {*}[metal_wire_items [$block findNet $name]]
}
set router_violations [metal_count_violations [stage_file reports/7_metal.drc] $touched_items [dbu 1.0]]
puts "metal: checked in [expr {[clock seconds] - $checked_at}] s, $router_violations violations at the wiring of the touched nets"

# ANTENNAS
# The scratch router saw no gates on nets reached at their Via1, so a
# violation there is bridged in metal, without diodes.
set touched [lsort -unique [concat [dict keys $losing] [dict keys $gaining] $rerouted]]
set violating {}
foreach name $touched {
  if {[check_antennas -net $name]} { lappend violating $name }
}
if {[llength $violating]} {
  puts "metal: antenna violations on [join $violating], bridged in metal"
  repair_antennas -jumper_only
}
set antenna_violations 0
foreach name $touched {
  incr antenna_violations [check_antennas -net $name]
}

# REPORT
set file [open [stage_file reports/7_metal.tsv] w]
puts $file [join {name kind instance x_um y_um distance_um nets} \t]
foreach spare $chosen {
  lassign $spare name kind inst cluster refs distance
  lassign [$inst getLocation] x y
  set nets [lsort -unique [lmap iterm [$inst getITerms] { expr {[metal_supply_pin $iterm] || [$iterm getNet] eq "NULL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"} }]]
  puts $file [join [list $name $kind [$inst getName] [format %.2f [microns $x]] [format %.2f [microns $y]] [format %.1f [microns $distance]] [join $nets " "]] \t]
}
puts $file ""
puts $file [join {net change Metal2_um Metal3_um Metal4_um Metal5_um removed_um} \t]
foreach name $touched {
  set added [metal_item_lengths [dict_value $routed $name {}]]
  set removed [metal_item_lengths [expr {[dict exists $pruning $name] ? [dict get $pruning $name cut] : {}}]]
  set change [expr {[dict exists $plan_nets $name] ? [lindex [dict get $plan_nets $name] 0] : "lose"}]
  if {$change eq "reroute" && ![dict exists $pruning $name]} {
    set removed [metal_item_lengths [dict get $start_wiring $name]]
  }
  if {$change eq "gain" && [dict exists $losing $name]} { set change "lose,gain" }
  set row [list $name $change]
  foreach layer {Metal2 Metal3 Metal4 Metal5} { lappend row [format %.2f [dict_value $added $layer 0.0]] }
  lappend row [format %.2f [::tcl::mathop::+ 0.0 {*}[dict values $removed]]]
  puts $file [join $row \t]
}
puts $file ""
puts $file "router violations $router_violations, antenna violations $antenna_violations"
close $file

# FINAL
save_stage 6_eco 1
file mkdir [stage_file final]
write_def [stage_file final/[setting TOP].def]
write_verilog [stage_file final/[setting TOP].v]
set file [open $work/touched.txt w]
puts $file [join $touched \n]
close $file
note_route_checks 6_eco $router_violations $antenna_violations
if {$router_violations || $antenna_violations} {
  error "metal: $router_violations router violations and $antenna_violations antenna violations on the new wiring"
}

# CHANGE CHECK
# Cells, supply, Metal1 and every other net's wiring against the start
puts [exec python3 scripts/check_metal_change.py --start [setting METAL_START_DEF] --result [stage_file final/[setting TOP].def] \
  --nets $work/touched.txt --report [stage_file reports/7_metal.check]]
puts "metal: done in [expr {[clock seconds] - $started}] s"
