# SPARE CELLS
# SPARE_CELLS lists one cluster's cells as kind:cell:count. Every input is
# tied, the flip-flops' clock aside, and every output is left open.
proc spare_contents {} {
  set contents {}
  foreach entry [setting SPARE_CELLS] {
    lassign [split $entry :] kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL" || ![string is integer -strict $count] || $count < 1} {
      error "spares: cannot read '$entry' in SPARE_CELLS"
    }
    lappend contents $kind $master $count
  }
  if {![llength $contents]} { error "spares: SPARE_CELLS is empty" }
  return $contents
}

proc spare_cell {inst} {
  return [string match spare_* [$inst getName]]
}

# Cluster centres on a grid over a box, with the fewest clusters that keep
# every point of the box within the radius of one.
proc cover_box {x_min y_min x_max y_max radius} {
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set half [expr {$height / $rows / 2.0}]
    if {$half >= $radius} continue
    set columns [expr {int(ceil($width / (2.0 * sqrt($radius * $radius - $half * $half)) - 1e-9))}]
    set columns [expr {max($columns, 1)}]
    if {![llength $best] || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  if {![llength $best]} { error "spares: no grid reaches a box [expr {$height}] um high within $radius um" }
  lassign $best rows columns
  set centers {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centers [list [expr {$x_min + ($column + 0.5) * $width / $columns}] \
        [expr {$y_min + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $centers
}

# Cells are laid side by side along the rows nearest the centre, in a
# segment of the given width, the centre row first and then alternately
# above and below.
# SUPPLY PADS
# The grid's via stacks stand on the rails under every TopMetal1 strap, with
# pads on Metal2 to Metal5, and a spare whose pins lie under one can be
# reached only by laying its neighbours' wiring again (design review L1).
# With SPARE_SUPPLY_CLEARANCE above 0, a spare cell keeps that many um
# across from every such pad on its row's rails; empty or 0 places the
# cells side by side as before.
proc spare_supply_pads {} {
  if {[info exists ::spare_supply_pads]} { return $::spare_supply_pads }
  set pads {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set ::spare_supply_pads $pads
  return $pads
}

# The next x at or after position where a cell of the width clears every pad
# on the row's rails, on the row's site grid
proc spare_clear_position {position width row_box site} {
  set clearance [setting SPARE_SUPPLY_CLEARANCE]
  if {$clearance eq "" || $clearance <= 0} { return $position }
  set margin [dbu $clearance]
  set moved 1
  while {$moved} {
    set moved 0
    foreach pad [spare_supply_pads] {
      lassign $pad x1 y1 x2 y2
      if {$y2 < [$row_box yMin] - $margin || $y1 > [$row_box yMax] + $margin} continue
      if {$x1 - $margin >= $position + $width || $x2 + $margin <= $position} continue
      set next [expr {$x2 + $margin}]
      set position [expr {[$row_box xMin] + (($next - [$row_box xMin] + $site - 1) / $site) * $site}]
      set moved 1
    }
  }
  return $position
}

proc place_cluster {cells x y segment} {
  set block [ord::get_db_block]
  set here {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    lappend here [list [$box yMin] $row]
  }
  if {![llength $here]} { error "spares: no row at ([microns $x], [microns $y]) um" }
  set here [lsort -integer -index 0 $here]
  set start 0
  set distance inf
  set index 0
  foreach entry $here {
    set box [[lindex $entry 1] getBBox]
    set away [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$away < $distance} { set distance $away; set start $index }
    incr index
  }
  set order [list $start]
  for {set step 1} {$step < [llength $here]} {incr step} {
    foreach next [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$next >= 0 && $next < [llength $here]} { lappend order $next }
    }
  }
  set remaining $cells
  foreach index $order {
    if {![llength $remaining]} break
    set row [lindex $here $index 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set left [expr {max([$box xMin], $x - $segment / 2)}]
    set right [expr {min([$box xMax], $left + $segment)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set position $left
    while {[llength $remaining]} {
      set inst [lindex $remaining 0]
      set width [[$inst getMaster] getWidth]
      # A pad passed over widens the row's segment by the width skipped, so
      # that each row still offers the cluster's width of free sites.
      set skipped [expr {[spare_clear_position $position $width $box $site] - $position}]
      set position [expr {$position + $skipped}]
      set right [expr {min([$box xMax], $right + $skipped)}]
      if {$position + $width > $right && $position > $left} break
      if {$position + $width > [$box xMax]} break
      $inst setOrient [$row getOrient]
      $inst setLocation $position [$box yMin]
      set position [expr {$position + $width}]
      set remaining [lrange $remaining 1 end]
    }
  }
  if {[llength $remaining]} { error "spares: no room near ([microns $x], [microns $y]) um" }
}

# One cluster: the spare cells, their tie cells and nets, all named
# spare_<cluster>_*.
proc create_spare_cluster {cluster x y group clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix spare_$cluster
  set cells {}
  set high {}
  set low {}
  set clocks {}
  foreach {kind master count} [spare_contents] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      dict lappend cells $kind $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm isClocked]} {
          lappend clocks $iterm
        } elseif {$kind in {inverter buffer}} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
    }
  }

  # TIE CELLS
  # Inverters and buffers take a high input and all else a low one, so that
  # each cluster holds both levels for a change to borrow.
  set ties {}
  foreach {level master pins} [list high sg13g2_tiehi $high low sg13g2_tielo $low] {
    set fanout [setting SPARE_TIE_FANOUT]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set serial [expr {$first / $fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_${level}_$serial]
      set net [odb::dbNet_create $block ${prefix}_${level}_$serial]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }
  set flops {}
  foreach iterm $clocks {
    $iterm connect $clock_net
    lappend flops [$iterm getInst]
  }

  # The kinds with the fewest cells stand nearest the centre.
  set members {}
  foreach {kind master count} [lsort -stride 3 -index 2 -integer [spare_contents]] {
    lappend members {*}[dict get $cells $kind]
  }
  lappend members {*}$ties
  place_cluster $members [dbu $x] [dbu $y] [dbu [setting SPARE_CLUSTER_WIDTH]]
  # A spare keeps the group that it is given here, or none, so that
  # join_fences never splits a cluster between a street and a channel.
  foreach inst $members {
    $inst setPlacementStatus FIRM
    if {$group ne "NULL"} { $group addInst $inst }
    odb::dbBoolProperty_create $inst unit_fence 1
    # The flip-flops stay open to the clock tree stage, which reconnects
    # their clock pins and cannot do so on an untouchable cell.
    if {$inst ni $flops} {
      $inst setDoNotTouch 1
    }
  }
  return $members
}

# Whether a point in um lies in a street's region, whose own clusters
# cover it
proc inside_region {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# CLUSTER PLACES
# A grid over each street's region, the converter band included, and one
# over each vertical strip of the core that the regions leave free and that
# holds a cluster: the channels and the east band. A cluster's cells spread
# about half its width around its centre, so the centres reach that much
# less than SPARE_DISTANCE.
proc spare_centers {} {
  set block [ord::get_db_block]
  set radius [expr {[setting SPARE_DISTANCE] - [setting SPARE_CLUSTER_WIDTH] / 2.0}]
  set centers {}
  set spans {}
  # A wide street's region reaches into the channel and the east band
  # (WIDE_STREETS), but it holds only part of their height, so the strips
  # beside its column are found from the column's macros instead.
  set wide {}
  if {[info exists ::env(WIDE_STREETS)]} {
    foreach street $::env(WIDE_STREETS) { lappend wide "street_[string map {, {}} $street]" }
  }
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      set span [list [microns [$box xMin]] [microns [$box xMax]]]
      if {[$region getName] in $wide} {
        set span {}
        foreach inst [$block getInsts] {
          if {![[$inst getMaster] isBlock]} continue
          set macro [$inst getBBox]
          if {[$macro xMin] < [$box xMin] || [$macro xMax] > [$box xMax]} continue
          if {![llength $span]} {
            set span [list [microns [$macro xMin]] [microns [$macro xMax]]]
          }
          set span [list [expr {min([lindex $span 0], [microns [$macro xMin]])}] [expr {max([lindex $span 1], [microns [$macro xMax]])}]]
        }
      }
      if {![llength $span]} { set span [list [microns [$box xMin]] [microns [$box xMax]]] }
      lappend spans $span
      foreach center [cover_box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $radius] {
        lappend centers [list {*}$center $group]
      }
    }
  }
  set regions [llength $centers]

  set core [$block getCoreArea]
  set x [microns [$core xMin]]
  lappend spans [list [microns [$core xMax]] [microns [$core xMax]]]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x_min x_max
    if {$x_min - $x >= [setting SPARE_CLUSTER_WIDTH]} {
      foreach center [cover_box $x [microns [$core yMin]] $x_min [microns [$core yMax]] $radius] {
        if {[inside_region {*}$center]} continue
        lappend centers [list {*}$center NULL]
      }
    }
    set x [expr {max($x, $x_max)}]
  }
  puts "spares: $regions clusters in the streets' regions, [expr {[llength $centers] - $regions}] in the strips between them"
  return $centers
}

# INSERTION
# Clusters are held FIRM where they stand, so that the caller's next global
# placement makes room around them. The caller releases them to PLACED
# before legalization.
proc insert_spare_cells {clock_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $clock_port" }
  set clock_net [$bterm getNet]
  set inserted {}
  set cluster 0
  foreach center [spare_centers] {
    lassign $center x y group
    lappend inserted {*}[create_spare_cluster $cluster $x $y $group $clock_net]
    incr cluster
  }
  set area 0.0
  foreach inst $inserted {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster [llength $inserted] $area]
  return $inserted
}

# REPORT
# For every register of the function, the distance from its centre to the
# nearest spare of each kind, and the spares' count and area by street.
proc nearest_distance {buckets kind size x y} {
  set column [expr {int(floor($x / $size))}]
  set row [expr {int(floor($y / $size))}]
  set best inf
  for {set ring 0} {$ring < 64} {incr ring} {
    if {$best <= ($ring - 1) * $size} break
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets $kind,$i,$j]} continue
        foreach point [dict get $buckets $kind,$i,$j] {
          set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
      }
    }
  }
  return $best
}

proc report_spare_cells {path} {
  set block [ord::get_db_block]
  set size 100.0
  set kinds {}
  foreach {kind master count} [spare_contents] {
    dict set kinds $kind $master
  }
  set buckets {}
  set found {}
  set street_count {}
  set street_area {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [inst_center $inst] x y
    set x [microns $x]
    set y [microns $y]
    if {[spare_cell $inst]} {
      set group [$inst getGroup]
      set street [expr {$group eq "NULL" ? "outside" : [$group getName]}]
      dict incr street_count $street
      dict set street_area $street [expr {[dict_value $street_area $street 0.0] \
        + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {![regexp {^spare_\d+_([a-z]+)_\d+$} [$inst getName] -> kind] || ![dict exists $kinds $kind]} continue
      dict lappend buckets $kind,[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}] [list $x $y]
      dict incr found $kind
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers [list $x $y]
    }
  }
  if {![dict size $street_count]} { error "spares: no spare cell in the design" }
  if {![llength $registers]} { error "spares: no register in the design" }

  set file [open $path w]
  puts $file [format "%-12s %8s %10s" street spares area_um2]
  set total_count 0
  set total_area 0.0
  foreach street [lsort -dictionary [dict keys $street_count]] {
    puts $file [format "%-12s %8d %10.0f" $street [dict get $street_count $street] [dict get $street_area $street]]
    incr total_count [dict get $street_count $street]
    set total_area [expr {$total_area + [dict get $street_area $street]}]
  }
  puts $file [format "%-12s %8d %10.0f" total $total_count $total_area]
  puts $file ""
  puts $file [format "%d registers, distance to the nearest spare of each kind (um), limit %s" \
    [llength $registers] [setting SPARE_DISTANCE]]
  puts $file [format "%-10s %-18s %8s %8s %8s %6s" kind master median p99 max over]
  foreach kind [dict keys $kinds] {
    if {![dict exists $found $kind]} { error "spares: no spare of kind $kind" }
    set distances {}
    foreach register $registers {
      lappend distances [nearest_distance $buckets $kind $size {*}$register]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    set over [llength [lmap value $distances { expr {$value > [setting SPARE_DISTANCE] ? 1 : [continue]} }]]
    puts $file [format "%-10s %-18s %8.1f %8.1f %8.1f %6d" $kind [dict get $kinds $kind] \
      [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(ceil(0.99 * $count)) - 1}]] \
      [lindex $distances end] $over]
  }
  # Spare cells within the clearance of a supply via pad on their rails
  set clearance [setting SPARE_SUPPLY_CLEARANCE]
  if {$clearance ne "" && $clearance > 0} {
    set margin [dbu $clearance]
    set near 0
    set spares 0
    foreach inst [$block getInsts] {
      if {![spare_cell $inst]} continue
      incr spares
      set box [$inst getBBox]
      foreach pad [spare_supply_pads] {
        lassign $pad x1 y1 x2 y2
        if {$y2 < [$box yMin] - $margin || $y1 > [$box yMax] + $margin} continue
        if {$x1 - $margin >= [$box xMax] || $x2 + $margin <= [$box xMin]} continue
        incr near
        puts $file "within $clearance um of a supply via pad: [$inst getName]"
        break
      }
    }
    puts $file ""
    puts $file "$near of $spares spare cells within $clearance um of a supply via pad"
    if {$near} {
      close $file
      error "spares: $near spare cells within $clearance um of a supply via pad"
    }
  }
  close $file
}
