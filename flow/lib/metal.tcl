# CHANGE FILE
# Lines are `cell NAME KIND PIN=REF ... [at=X,Y] [clock=NAME]` and
# `pin INSTANCE PIN REF`, blank lines and # comments aside.
proc metal_read_change {path} {
  if {![file readable $path]} { error "metal: cannot read the change file $path" }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set changes {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      cell {
        if {[llength $words] < 4} { error "metal: $path:$number: a cell line needs a name, a kind and pins" }
        set change [dict create type cell line $number name [lindex $words 1] kind [lindex $words 2] pins {} at {} clock {}]
        foreach word [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> key value]} { error "metal: $path:$number: cannot read '$word'" }
          if {$key eq "at"} {
            if {![regexp {^(-?[0-9.]+),(-?[0-9.]+)$} $value -> x y]} { error "metal: $path:$number: at=X,Y in um, not '$value'" }
            dict set change at [list $x $y]
          } elseif {$key eq "clock"} {
            dict set change clock $value
          } else {
            if {[dict exists $change pins $key]} { error "metal: $path:$number: pin $key given twice" }
            dict set change pins $key $value
          }
        }
      }
      pin {
        if {[llength $words] != 4} { error "metal: $path:$number: a pin line is `pin INSTANCE PIN REF`" }
        set change [dict create type pin line $number inst [lindex $words 1] pin [lindex $words 2] ref [lindex $words 3]]
      }
      default { error "metal: $path:$number: unknown line '[lindex $words 0]'" }
    }
    lappend changes $change
  }
  if {![llength $changes]} { error "metal: no change in $path" }
  return $changes
}

# NAMES
# The change file names instances and nets as the netlist does, and the
# database escapes their brackets.
proc metal_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc metal_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

proc metal_supply_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc metal_iterm_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# A reference names an existing net, the net on a pin of the start
# database, a tie level of the chosen spare's cluster, or a new net.
proc metal_resolve_ref {ref where} {
  if {[regexp {^net:(.+)$} $ref -> name]} {
    set net [metal_find_net $name]
    if {$net eq "NULL"} { error "metal: $where: no net $name" }
    return [list net $net]
  }
  if {[regexp {^pin:(.+):([^:]+)$} $ref -> name pin]} {
    set inst [metal_find_inst $name]
    if {$inst eq "NULL"} { error "metal: $where: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $where: $name has no pin $pin" }
    if {[$iterm getNet] eq "NULL"} { error "metal: $where: $name/$pin is on no net" }
    return [list net [$iterm getNet]]
  }
  if {[regexp {^tie:(high|low)$} $ref -> level]} {
    return [list tie $level]
  }
  if {[regexp {[:=]} $ref]} { error "metal: $where: cannot read the reference '$ref'" }
  if {[metal_find_net $ref] ne "NULL"} { error "metal: $where: net $ref exists, name it as net:$ref" }
  return [list new $ref]
}

# TARGET POINTS
proc metal_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An existing net counts by its driver, or by the pin named, since a reset
# or scan net's pins spread over the die.
proc metal_ref_points {ref text new_net_points} {
  switch [lindex $ref 0] {
    net {
      if {[regexp {^pin:(.+):([^:]+)$} $text -> name pin]} {
        return [list [metal_center [metal_find_inst $name]]]
      }
      foreach iterm [[lindex $ref 1] getITerms] {
        if {[$iterm isOutputSignal]} { return [list [metal_center [$iterm getInst]]] }
      }
      return {}
    }
    new { return [dict_value $new_net_points [lindex $ref 1] {}] }
    default { return {} }
  }
}

# A pin moves to another net, or to none. Spares and their tie nets are
# untouchable, and stay so once wired.
proc metal_reconnect {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach object $held { $object setDoNotTouch 1 }
}

# WINDOW
proc metal_grow {window point} {
  lassign $point x y
  if {![llength $window]} { return [list $x $y $x $y] }
  lassign $window x1 y1 x2 y2
  return [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}
# SPARES
proc metal_spare_masters {} {
  set masters {}
  foreach {kind master count} [spare_contents] {
    dict set masters $kind $master
  }
  return $masters
}

proc metal_tie_net {net} {
  if {$net eq "NULL"} { return {} }
  if {[regexp {^spare_(\d+)_(high|low)_\d+$} [$net getName] -> cluster level]} {
    return [list $cluster $level]
  }
  return {}
}

# A spare is free while its outputs are open and each input is on a tie net
# of its cluster, or on the clock for a flip-flop.
proc metal_free_spares {} {
  set kinds [metal_spare_masters]
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {![dict exists $kinds $kind]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[metal_supply_pin $iterm]} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {[$iterm isClocked]} {
        if {$net eq "NULL"} { set free 0 }
      } elseif {[lindex [metal_tie_net $net] 0] ne $cluster} {
        set free 0
      }
    }
    if {$free} { dict lappend spares $kind [list $inst $cluster] }
  }
  return $spares
}

# SUPPLY BOXES
# The grid's via stacks stand on the rails under every TopMetal1 strap, with
# pads on Metal2 to Metal5, and the SRAM straps run on Metal5. A pin that
# lies under such a pad, within the margin across the rows, can only be
# reached from the side, so a spare with a signal pin there is passed over.
# TopMetal1 alone blocks nothing below it, and a pad beside the pins does
# not count. The router still has the last word on every pin.
proc metal_supply_boxes {layers size} {
  set buckets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$box getTechLayer] getName]]
        }
        set hit 0
        foreach name $names { if {$name in $layers} { set hit 1 } }
        if {!$hit} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set i [expr {[$box xMin] / $size}]} {$i <= [$box xMax] / $size} {incr i} {
          for {set j [expr {[$box yMin] / $size}]} {$j <= [$box yMax] / $size} {incr j} {
            dict lappend buckets $i,$j $rect
          }
        }
      }
    }
  }
  return $buckets
}

proc metal_under_supply {inst buckets size margin} {
  set cell [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[metal_supply_pin $iterm]} continue
    foreach box [metal_pin_boxes $iterm] {
      lassign $box - x1 - x2
      set x1 [expr {$x1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set y1 [$cell yMin]
      set y2 [$cell yMax]
      for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
          if {![dict exists $buckets $i,$j]} continue
          foreach rect [dict get $buckets $i,$j] {
            lassign $rect a b c d
            if {$a < $x2 && $c > $x1 && $b <= $y2 && $d >= $y1} { return 1 }
          }
        }
      }
    }
  }
  return 0
}

# CLOCK TRACE
# From a clock pin's net up through buffers, inverters and clock gates to
# the port that drives the tree.
proc metal_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return {} }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {$name in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return {}
}

# WIRE ITEMS
# A net's wiring as a list of items, each one segment, via or patch:
#   seg LAYER TYPE RULE X1 Y1 EXT1 X2 Y2 EXT2  (EXT empty for the default)
#   via LAYER TYPE VIA X Y                      (LAYER is the path's layer)
#   rect LAYER TYPE X Y DX1 DY1 DX2 DY2
proc metal_wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer {}
  set type ROUTED
  set rule {}
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch $opcode {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set rule {}
        set point {}
      }
      3 { error "metal: [$net getName] has a virtual wire" }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set ext {}
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point]} {
          lassign $point px py pext
          if {$px != $x || $py != $y} {
            lappend items [list seg $layer $type $rule $px $py $pext $x $y $ext]
          }
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        if {$opcode == 7} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $point x y
        lappend items [list via $layer $type [$via getName] $x $y]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set point [list $x $y {}]
      }
      8 {
        lassign $point x y
        lappend items [list rect $layer $type $x $y {*}[$decoder getRect]]
      }
      11 {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
    }
  }
  return $items
}

proc metal_find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via ne "NULL"} { return [list tech $via] }
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} { return [list block $via] }
  error "metal: no via $name"
}

proc metal_rule {rule} {
  if {$rule eq ""} { return NULL }
  set found [[ord::get_db_block] findNonDefaultRule $rule]
  if {$found eq "NULL"} { set found [[ord::get_db_tech] findNonDefaultRule $rule] }
  if {$found eq "NULL"} { error "metal: no routing rule $rule" }
  return $found
}

# Items are written back one path each, so the shapes stay as they were
# while their order in the database may change. With append the items join
# the net's present wiring.
proc metal_encode_items {net items {append 0}} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {!$append && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set wire NULL
  }
  if {![llength $items]} return
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  } else {
    $encoder append $wire
  }
  foreach item $items {
    set layer [$tech findLayer [lindex $item 1]]
    set type [lindex $item 2]
    switch [lindex $item 0] {
      seg {
        lassign $item - - - rule x1 y1 ext1 x2 y2 ext2
        set found [metal_rule $rule]
        if {$found eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [$found getLayerRule $layer]
        }
        if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
        if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
      }
      via {
        lassign $item - - - name x y
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        lassign [metal_find_via $name] kind via
        if {$kind eq "tech"} { $encoder addTechVia $via } else { $encoder addVia $via }
      }
      rect {
        lassign $item - - - x y dx1 dy1 dx2 dy2
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Wire length of segment items by layer, in um
proc metal_item_lengths {items} {
  set lengths {}
  foreach item $items {
    if {[lindex $item 0] ne "seg"} continue
    lassign $item - layer - - x1 y1 - x2 y2 -
    dict set lengths $layer [expr {[dict_value $lengths $layer 0.0] + [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]}]
  }
  return $lengths
}

# BRANCH PRUNING
# The wiring is taken as a graph of points (layer, x, y) joined by segments
# and vias, with patches hanging on their points. From each point inside a
# freed pin, the chain of points that serve nothing else is taken away up
# to the first junction or remaining pin. Returns the kept items, the
# pruned items, whether any pruned item lies on Metal1 (a Via1 aside), the
# Metal1 stubs that go with each freed pin, and the freed pins that a stub
# joins, which must go to one net.
proc metal_pin_boxes {iterm} {
  set boxes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc metal_via_within {item boxes} {
  lassign $item - - - name x y
  lassign [metal_find_via $name] - via
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "Metal1"} continue
    set x1 [expr {$x + [$box xMin]}]
    set y1 [expr {$y + [$box yMin]}]
    set x2 [expr {$x + [$box xMax]}]
    set y2 [expr {$y + [$box yMax]}]
    set inside 0
    foreach pin $boxes {
      lassign $pin layer px1 py1 px2 py2
      if {$layer eq "Metal1" && $x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

proc metal_point_in {boxes layer x y} {
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    if {$name eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

proc metal_prune {net freed_iterms {fresh {}}} {
  set items [metal_wire_items $net]
  # points and the items that join them
  set edges {}
  set patches {}
  set index 0
  foreach item $items {
    switch [lindex $item 0] {
      seg {
        lassign $item - layer - - x1 y1 - x2 y2 -
        set a $layer,$x1,$y1
        set b $layer,$x2,$y2
        dict lappend edges $a [list $b $index]
        dict lappend edges $b [list $a $index]
      }
      via {
        lassign $item - layer - name x y
        lassign [metal_find_via $name] - via
        set bottom [[$via getBottomLayer] getName]
        set other [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict lappend edges $layer,$x,$y [list $other,$x,$y $index]
        dict lappend edges $other,$x,$y [list $layer,$x,$y $index]
      }
      rect {
        lassign $item - layer - x y
        dict lappend patches $layer,$x,$y $index
      }
    }
    incr index
  }
  # A point inside a segment of its layer splits that segment.
  set lines {}
  set index 0
  foreach item $items {
    if {[lindex $item 0] eq "seg"} {
      lassign $item - layer - - x1 y1 - x2 y2 -
      if {$x1 == $x2} { dict lappend lines $layer,x,$x1 $index }
      if {$y1 == $y2} { dict lappend lines $layer,y,$y1 $index }
    }
    incr index
  }
  set split_edges {}
  dict for {point links} $edges {
    lassign [split $point ,] layer x y
    foreach index [concat [dict_value $lines $layer,x,$x {}] [dict_value $lines $layer,y,$y {}]] {
      lassign [lindex $items $index] - - - - x1 y1 - x2 y2 -
      if {($x1 == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) || ($y1 == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend split_edges [list $point $layer,$x1,$y1 $layer,$x2,$y2 $index]
      }
    }
  }
  foreach entry $split_edges {
    lassign $entry point a b index
    dict lappend edges $point [list $a $index] [list $b $index]
    dict lappend edges $a [list $point $index]
    dict lappend edges $b [list $point $index]
  }

  # terminals
  set remaining {}
  set freed {}
  foreach iterm [$net getITerms] {
    if {[metal_supply_pin $iterm]} continue
    set boxes [metal_pin_boxes $iterm]
    if {$iterm in $freed_iterms} { lappend freed {*}$boxes } else { lappend remaining {*}$boxes }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend remaining [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # A point joined on Metal1 to a pin that stays, a Via1 on such Metal1
  # included, stays too.
  set stay {}
  set stack {}
  dict for {point links} $edges {
    lassign [split $point ,] layer x y
    if {$layer eq "Metal1" && [metal_point_in $remaining $layer $x $y]} { lappend stack $point }
  }
  while {[llength $stack]} {
    set point [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $stay $point]} continue
    dict set stay $point 1
    foreach link [dict get $edges $point] {
      lassign $link other index
      set item [lindex $items $index]
      if {[lindex $item 0] eq "seg" && [lindex $item 1] eq "Metal1"} { lappend stack $other }
      if {[lindex $item 0] eq "via" && [lindex [split $point ,] 0] eq "Metal1"} { dict set stay $other 1 }
    }
  }

  set pruned {}
  set queue {}
  dict for {point links} $edges {
    lassign [split $point ,] layer x y
    if {[metal_point_in $freed $layer $x $y]} { lappend queue $point }
  }
  set removed_points {}
  while {[llength $queue]} {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $removed_points $point]} continue
    lassign [split $point ,] layer x y
    if {[metal_point_in $remaining $layer $x $y] || [dict exists $stay $point]} continue
    set live {}
    foreach link [dict get $edges $point] {
      lassign $link other index
      if {![dict exists $pruned $index]} { lappend live $link }
    }
    set neighbours [lsort -unique [lmap link $live { lindex $link 0 }]]
    if {[llength $neighbours] > 1} {
      # a junction, or a chain that goes on inside the freed pin
      set inside 0
      foreach other $neighbours {
        lassign [split $other ,] l2 x2 y2
        if {[metal_point_in $freed $l2 $x2 $y2]} { incr inside }
      }
      if {[llength $neighbours] - $inside > 1} continue
    }
    dict set removed_points $point 1
    foreach index [dict_value $patches $point {}] { dict set pruned $index 1 }
    foreach link $live {
      lassign $link other index
      dict set pruned $index 1
      lappend queue $other
    }
  }

  # CARRIED STUBS
  # The Metal1 wire and patches that join a freed pin to its Via1 stay where
  # they are and go with the pin to its new net, so that the mask of Metal1
  # is kept. Only the wiring above them is taken away.
  set carried {}
  set carried_index {}
  set joined {}
  foreach iterm $freed_iterms {
    set boxes [metal_pin_boxes $iterm]
    set stack {}
    dict for {point links} $edges {
      lassign [split $point ,] layer x y
      if {$layer eq "Metal1" && [metal_point_in $boxes $layer $x $y]} { lappend stack $point }
    }
    set seen {}
    set mine {}
    while {[llength $stack]} {
      set point [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $point]} continue
      dict set seen $point 1
      foreach index [dict_value $patches $point {}] {
        if {[dict exists $pruned $index]} { dict set mine $index 1 }
      }
      foreach link [dict_value $edges $point {}] {
        lassign $link other index
        if {![dict exists $pruned $index]} continue
        dict set mine $index 1
        if {[lindex [split $other ,] 0] eq "Metal1"} { lappend stack $other }
      }
    }
    # A Via1 alone whose Metal1 pad lies within the pin leaves the mask of
    # Metal1 as it is when taken away. It is taken away only where the
    # router could not reach the pin through it.
    if {[metal_iterm_name $iterm] in $fresh} {
      set wire_on_metal1 0
      foreach index [dict keys $mine] {
        set item [lindex $items $index]
        if {[lindex $item 0] ne "via" || ![metal_via_within $item $boxes]} { set wire_on_metal1 1 }
      }
      if {!$wire_on_metal1} continue
    }
    set stub {}
    foreach index [lsort -integer [dict keys $mine]] {
      if {[dict exists $carried_index $index]} {
        lappend joined [list [dict get $carried_index $index] $iterm]
        continue
      }
      dict set carried_index $index $iterm
      lappend stub [lindex $items $index]
    }
    if {[llength $stub]} { dict set carried $iterm $stub }
  }

  set kept {}
  set cut {}
  set metal1 0
  set index 0
  foreach item $items {
    if {[dict exists $carried_index $index]} {
    } elseif {[dict exists $pruned $index]} {
      lappend cut $item
      if {[lindex $item 0] ne "via" && [lindex $item 1] eq "Metal1"} { set metal1 1 }
    } else {
      lappend kept $item
    }
    incr index
  }
  # A carried stub must not touch what the net keeps. A Via1 that does is
  # taken away where its pad lies within the pin, or the pin cannot leave.
  set kept_points {}
  foreach item $kept {
    switch [lindex $item 0] {
      seg {
        lassign $item - layer - - x1 y1 - x2 y2 -
        dict set kept_points $layer,$x1,$y1 1
        dict set kept_points $layer,$x2,$y2 1
      }
      via {
        lassign $item - layer - name x y
        lassign [metal_find_via $name] - via
        dict set kept_points [[$via getBottomLayer] getName],$x,$y 1
        dict set kept_points [[$via getTopLayer] getName],$x,$y 1
      }
    }
  }
  dict for {iterm stub} $carried {
    set boxes [metal_pin_boxes $iterm]
    set left {}
    foreach item $stub {
      set clash 0
      if {[lindex $item 0] eq "via"} {
        lassign $item - layer - name x y
        lassign [metal_find_via $name] - via
        if {[dict exists $kept_points [[$via getTopLayer] getName],$x,$y]} { set clash 1 }
        if {$clash && ![metal_via_within $item $boxes]} { set metal1 1 }
      } elseif {[lindex $item 0] eq "seg"} {
        lassign $item - layer - - x1 y1 - x2 y2 -
        if {[dict exists $kept_points $layer,$x1,$y1] || [dict exists $kept_points $layer,$x2,$y2]} { set metal1 1 }
      }
      if {$clash} { lappend cut $item } else { lappend left $item }
    }
    dict set carried $iterm $left
  }

  # Whatever is left must not touch a freed pin on Metal1.
  set touching 0
  foreach item $kept {
    if {[lindex $item 0] eq "via"} {
      lassign $item - layer - name x y
      if {[metal_point_in $freed $layer $x $y]} { set touching 1 }
    } elseif {[lindex $item 0] eq "seg"} {
      lassign $item - layer - - x1 y1 - x2 y2 -
      if {[metal_point_in $freed $layer $x1 $y1] || [metal_point_in $freed $layer $x2 $y2]} { set touching 1 }
    }
  }
  return [dict create kept $kept cut $cut metal1 $metal1 touching $touching carried $carried joined [lsort -unique $joined]]
}

# ITEM SHAPES
# Rectangles of items as {layer x1 y1 x2 y2}, a via giving one a layer
proc metal_item_rects {items} {
  set tech [ord::get_db_tech]
  set rects {}
  foreach item $items {
    switch [lindex $item 0] {
      seg {
        lassign $item - name - rule x1 y1 ext1 x2 y2 ext2
        set layer [$tech findLayer $name]
        set width [$layer getWidth]
        if {$rule ne ""} { set width [[[metal_rule $rule] getLayerRule $layer] getWidth] }
        set half [expr {$width / 2}]
        if {$ext1 eq ""} { set ext1 $half }
        if {$ext2 eq ""} { set ext2 $half }
        if {$y1 == $y2} {
          if {$x1 > $x2} { lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2 }
          lappend rects [list $name [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
        } else {
          if {$y1 > $y2} { lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2 }
          lappend rects [list $name [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
        }
      }
      via {
        lassign $item - - - name x y
        lassign [metal_find_via $name] - via
        foreach box [$via getBoxes] {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      rect {
        lassign $item - name - x y dx1 dy1 dx2 dy2
        lappend rects [list $name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $rects
}

# ROUTER CHECKS
# The scratch session's blockages meet the held wiring at the window's
# edge, and a net's held wiring meets the pins that it leaves out there,
# which the router reports too. A violation counts where it comes within
# the margin of new wiring, whatever its sources.
proc metal_count_violations {report items margin} {
  if {![file exists $report]} { error "metal: no router report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set rects [metal_item_rects $items]
  set count 0
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $block -> x1 y1 x2 y2]} {
      error "metal: cannot read a violation in $report"
    }
    lassign [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] x1 y1 x2 y2
    foreach rect $rects {
      lassign $rect - a b c d
      if {$a - $margin <= $x2 && $c + $margin >= $x1 && $b - $margin <= $y2 && $d + $margin >= $y1} {
        incr count
        break
      }
    }
  }
  return $count
}

# NEIGHBOURS
# Nets whose Metal2 or Metal3 wiring passes within a distance of a pin, and
# whose wiring lies wholly inside a box, so that the scratch router may lay
# their upper wiring again
proc metal_neighbours {iterm distance window skip} {
  lassign $window wx1 wy1 wx2 wy2
  set found {}
  foreach box [metal_pin_boxes $iterm] {
    lassign $box - px1 py1 px2 py2
    lappend pins [list [expr {$px1 - $distance}] [expr {$py1 - $distance}] [expr {$px2 + $distance}] [expr {$py2 + $distance}]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[string match metal_saved_* [$net getName]] || [$net isDoNotTouch]} continue
    if {[dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {[$bbox xMin] < $wx1 || [$bbox xMax] > $wx2 || [$bbox yMin] < $wy1 || [$bbox yMax] > $wy2} continue
    set near 0
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      if {[$bbox xMax] >= $x1 && [$bbox xMin] <= $x2 && [$bbox yMax] >= $y1 && [$bbox yMin] <= $y2} { set near 1 }
    }
    if {!$near} continue
    foreach rect [metal_item_rects [metal_wire_items $net]] {
      lassign $rect layer rx1 ry1 rx2 ry2
      if {$layer ni {Metal2 Metal3}} continue
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$rx2 >= $x1 && $rx1 <= $x2 && $ry2 >= $y1 && $ry1 <= $y2} { dict set found [$net getName] 1 }
      }
    }
  }
  return [dict keys $found]
}

# The wiring of a net that stays when its upper wiring is laid again: its
# Metal1 wire and patches and its Via1
proc metal_low_items {items} {
  set low {}
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign [metal_find_via [lindex $item 3]] - via
      if {[[$via getBottomLayer] getName] eq "Metal1"} { lappend low $item }
    } elseif {[lindex $item 1] eq "Metal1"} {
      lappend low $item
    }
  }
  return $low
}

# A pin that cannot leave its net's wiring as it stands can leave it when
# the net's upper wiring is laid again: the net keeps only its Metal1 and
# Via1, less the stubs that go with the freed pins.
proc metal_prune_reroute {net freed_iterms} {
  set items [metal_wire_items $net]
  set low [metal_low_items $items]
  set at {}
  set index 0
  foreach item $low {
    switch [lindex $item 0] {
      seg {
        lassign $item - - - - x1 y1 - x2 y2 -
        dict lappend at $x1,$y1 $index
        dict lappend at $x2,$y2 $index
      }
      via - rect {
        lassign $item - - - - x y
        if {[lindex $item 0] eq "rect"} { lassign $item - - - x y }
        dict lappend at $x,$y $index
      }
    }
    incr index
  }
  set remaining {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $freed_iterms} { lappend remaining {*}[metal_pin_boxes $iterm] }
  }
  set carried {}
  set taken {}
  set metal1 0
  foreach iterm $freed_iterms {
    set boxes [metal_pin_boxes $iterm]
    set stack {}
    dict for {point indices} $at {
      lassign [split $point ,] x y
      if {[metal_point_in $boxes Metal1 $x $y]} { lappend stack $point }
    }
    set seen {}
    set mine {}
    while {[llength $stack]} {
      set point [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $point]} continue
      dict set seen $point 1
      lassign [split $point ,] x y
      if {[metal_point_in $remaining Metal1 $x $y]} { set metal1 1 }
      foreach index [dict get $at $point] {
        dict set mine $index 1
        set item [lindex $low $index]
        if {[lindex $item 0] eq "seg"} {
          lassign $item - - - - x1 y1 - x2 y2 -
          lappend stack $x1,$y1 $x2,$y2
        }
      }
    }
    set stub {}
    foreach index [lsort -integer [dict keys $mine]] {
      if {[dict exists $taken $index]} { set metal1 1; continue }
      dict set taken $index 1
      lappend stub [lindex $low $index]
    }
    if {[llength $stub]} { dict set carried $iterm $stub }
  }
  set kept {}
  set index 0
  foreach item $low {
    if {![dict exists $taken $index]} { lappend kept $item }
    incr index
  }
  set cut [lmap item $items { expr {$item in $low ? [continue] : $item} }]
  return [dict create kept $kept cut $cut metal1 $metal1 touching 0 carried $carried joined {} reroute 1]
}

# DEAD VIAS
# A Via1 whose Metal2 pad meets nothing else of its net is left by a branch
# taken away. It goes where its Metal1 pad lies within a pin of the net, so
# that Metal1 keeps its mask; elsewhere its pad is grown to the layer's
# minimum area along the layer's direction.
proc metal_clear_dead_vias {net} {
  set items [metal_wire_items $net]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins {*}[metal_pin_boxes $iterm] }
  set tech [ord::get_db_tech]
  set kept {}
  set patches {}
  set dead 0
  set index 0
  foreach item $items {
    set alive 1
    if {[lindex $item 0] eq "via"} {
      lassign [metal_find_via [lindex $item 3]] - via
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        set top [[$via getTopLayer] getName]
        set pad [lsearch -inline -index 0 [metal_item_rects [list $item]] $top]
        lassign $pad - px1 py1 px2 py2
        set others [metal_item_rects [lreplace $items $index $index]]
        set alive 0
        foreach rect $others {
          lassign $rect layer x1 y1 x2 y2
          if {$layer eq $top && $x2 >= $px1 && $x1 <= $px2 && $y2 >= $py1 && $y1 <= $py2} { set alive 1; break }
        }
        if {!$alive} {
          incr dead
          if {[metal_via_within $item $pins]} {
            incr index
            continue
          }
          lassign $item - - - - x y
          set layer [$tech findLayer $top]
          set width [expr {$px2 - $px1}]
          set length [expr {int(ceil([$layer getArea] / double($width) / 10.0)) * 10}]
          lappend patches [list rect $top ROUTED $x $y [expr {$px1 - $x}] [expr {-$length / 2}] [expr {$px2 - $x}] [expr {$length / 2}]]
        }
      }
    }
    lappend kept $item
    incr index
  }
  if {$dead} { metal_encode_items $net [concat $kept $patches] }
  return $dead
}
