source flow/lib/common.tcl
source flow/lib/metal.tcl

# SCRATCH DESIGN
# Read from the DEF, thrown away at the end. Only the wiring of the planned
# nets leaves this session.
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
read_def [setting METAL_SCRATCH_DEF]
source [setting METAL_PLAN]
set block [ord::get_db_block]
lassign $window wx1 wy1 wx2 wy2

# HELD NETS
# Every other net inside the window becomes special, its wiring fixed
# shapes, and every net outside loses its wiring here.
proc metal_hold_items {net items} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net FIXED]
  set wires {}
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item - - - name x y
      lassign [metal_find_via $name] kind via
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lappend wires $item
    }
  }
  foreach rect [metal_item_rects $wires] {
    lassign $rect name x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
  }
  # A clock wire keeps the clock tree's wider spacing as a blockage around
  # it, which the shapes alone would not, so that new wires couple little
  # onto the clock.
  set clock_rule [lindex [[ord::get_db_block] getNonDefaultRules] 0]
  foreach item $wires {
    lassign $item kind name - rule
    if {$kind ne "seg"} continue
    if {$rule eq "" && ([$net getSigType] ne "CLOCK" || $clock_rule eq "")} continue
    set layer [$tech findLayer $name]
    set found [expr {$rule eq "" ? $clock_rule : [metal_rule $rule]}]
    set layer_rule [$found getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} continue
    lassign [lindex [metal_item_rects [list $item]] 0] - x1 y1 x2 y2
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]
  }
}

set held 0
set anchors 0
set anchor_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  # the stage's copies of pruned wiring, for an undo
  if {[string match metal_saved_* $name]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net setSpecial
    continue
  }
  if {[dict exists $nets $name]} {
    lassign [dict get $nets $name] change new_pins anchor
    # A pin that brought its Metal1 stub along is reached at the stub's
    # Via1, whose Metal2 pad stands in for the pin, and the stub stays as
    # fixed shapes.
    set anchored {}
    foreach entry [dict_value $carried $name {}] {
      lassign $entry inst_name pin_name vias
      foreach via_entry $vias {
        lassign $via_entry via_name x y
        lassign [metal_find_via $via_name] - via
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        set top [$via getTopLayer]
        set bterm [odb::dbBTerm_create $net metal_anchor_[incr anchors]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $top} continue
          odb::dbBox_create $bpin $top [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        $bpin setPlacementStatus FIRM
        lappend anchored [list $inst_name $pin_name]
        dict set anchor_pins [$bterm getName] $inst_name/$pin_name
        break
      }
    }
    foreach iterm [$net getITerms] {
      if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $anchored} { $iterm disconnect }
    }
    set new_pins [lmap pin $new_pins { expr {$pin in $anchored ? [continue] : $pin} }]
    if {$change eq "new" && $wire ne "NULL"} {
      metal_hold_items $net [metal_wire_items $net]
      odb::dbWire_destroy $wire
    }
    if {$change eq "reroute"} {
      # A neighbour keeps its Metal1 and Via1, and its upper wiring is laid
      # again between the Metal2 pads of its Via1.
      set low [metal_low_items [metal_wire_items $net]]
      foreach item $low {
        if {[lindex $item 0] ne "via"} continue
        lassign $item - - - via_name x y
        lassign [metal_find_via $via_name] - via
        set top [$via getTopLayer]
        set bterm [odb::dbBTerm_create $net metal_anchor_[incr anchors]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $top} continue
          odb::dbBox_create $bpin $top [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        $bpin setPlacementStatus FIRM
        dict set anchor_pins [$bterm getName] $name
      }
      foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $new_pins} { $iterm disconnect }
      }
      metal_hold_items $net $low
      odb::dbWire_destroy $wire
    }
    if {$change eq "gain"} {
      # its present wiring stays as fixed shapes of its own, but for the
      # segment nearest the new pins, which becomes a pin of the net
      set items [metal_wire_items $net]
      set best {}
      set index 0
      foreach item $items {
        lassign $item kind layer - rule x1 y1 - x2 y2 -
        if {$kind eq "seg" && $layer in {Metal2 Metal3 Metal4 Metal5} && $rule eq ""
            && min($x1, $x2) > $wx1 && max($x1, $x2) < $wx2 && min($y1, $y2) > $wy1 && max($y1, $y2) < $wy2} {
          set distance [expr {hypot(($x1 + $x2) / 2.0 - [lindex $anchor 2], ($y1 + $y2) / 2.0 - [lindex $anchor 3])}]
          if {![llength $best] || $distance < [lindex $best 1]} { set best [list $index $distance] }
        }
        incr index
      }
      if {[llength $best]} {
        set index [lindex $best 0]
        lassign [lindex $items $index] - layer - - x1 y1 - x2 y2 -
        set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
        set bterm [odb::dbBTerm_create $net metal_anchor_[incr anchors]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
        $bpin setPlacementStatus FIRM
        set items [lreplace $items $index $index]
        set keep $new_pins
      } else {
        # no upper segment left: the net is reached at the pad of a Via1
        set keep [concat $new_pins [list [lrange $anchor 0 1]]]
        foreach item $items {
          if {[lindex $item 0] ne "via"} continue
          lassign $item - - - via_name x y
          lassign [metal_find_via $via_name] - via
          if {[[$via getBottomLayer] getName] ne "Metal1"} continue
          set top [$via getTopLayer]
          set bterm [odb::dbBTerm_create $net metal_anchor_[incr anchors]]
          $bterm setIoType INOUT
          set bpin [odb::dbBPin_create $bterm]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $top} continue
            odb::dbBox_create $bpin $top [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
          $bpin setPlacementStatus FIRM
          dict set anchor_pins [$bterm getName] $name
          set keep $new_pins
          break
        }
      }
      if {$wire ne "NULL"} {
        metal_hold_items $net $items
        odb::dbWire_destroy $wire
      }
      foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $keep} { $iterm disconnect }
      }
      foreach bterm [$net getBTerms] {
        if {![string match metal_anchor_* [$bterm getName]]} { $bterm disconnect }
      }
    }
    continue
  }
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    if {$bx1 <= $wx2 && $bx2 >= $wx1 && $by1 <= $wy2 && $by2 >= $wy1} {
      metal_hold_items $net [metal_wire_items $net]
      incr held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "metal: $held nets held as fixed shapes in the window"

# WINDOW
# Cells wholly outside the window are taken out, so that the router looks
# for ways into pins only near the change, and blockages cover the rest of
# the die on every routing layer.
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} {
    odb::dbInst_destroy $inst
    incr outside
  }
}
puts "metal: $outside cells outside the window taken out"
set die [$block getDieArea]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach box [list \
    [list [$die xMin] [$die yMin] [$die xMax] $wy1] \
    [list [$die xMin] $wy2 [$die xMax] [$die yMax]] \
    [list [$die xMin] $wy1 $wx1 $wy2] \
    [list $wx2 $wy1 [$die xMax] $wy2]] {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
  }
}

set file [open [setting METAL_ROUTED].anchors w]
puts $file $anchor_pins
close $file

# ROUTE
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc [setting METAL_DRC] -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1

# WIRING OUT
set file [open [setting METAL_ROUTED].new w]
dict for {name entry} $nets {
  set net [$block findNet $name]
  puts $file [list dict set routed $name [metal_wire_items $net]]
}
close $file
file rename -force [setting METAL_ROUTED].new [setting METAL_ROUTED]
