source flow/lib/common.tcl

set abstract $::env(ABSTRACT_LEF)
set top [setting TOP]
set failures {}

# ROUTED BLOCK AND ITS ABSTRACT
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
read_db $::env(ABSTRACT_DB)
read_lef -library $abstract
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL abstract: $abstract has no macro $top"
  exit 1
}

proc box_text {layer box} {
  return [format "%s %.3f %.3f %.3f %.3f" [$layer getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# OUTLINE
set die [$block getDieArea]
set outline [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
set size [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}
if {$size ne $outline} {
  lappend failures "size $size against the routed die $outline"
}

# PINS
# Every port of the routed block is a pin of the abstract, with the same
# shapes on the same layers: supply pins on TopMetal1 alone, signal pins on
# the flow's pin layers alone.
set supply_layers {TopMetal1}
set signal_layers [list [setting PIN_LAYER_HORIZONTAL] [setting PIN_LAYER_VERTICAL]]
set pin_count {SIGNAL 0 POWER 0 GROUND 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "no pin $name"
    continue
  }
  set kind [$bterm getSigType]
  if {[$mterm getSigType] ne $kind} {
    lappend failures "pin $name is [$mterm getSigType], the block's port is $kind"
  }
  dict incr pin_count $kind
  set routed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend routed [box_text [$box getTechLayer] $box]
    }
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend drawn [box_text $layer $box]
      set allowed [expr {$kind in {POWER GROUND} ? $supply_layers : $signal_layers}]
      if {[$layer getName] ni $allowed} {
        lappend failures "pin $name has a shape on layer [$layer getName], not on [join $allowed { or }]"
      }
    }
  }
  if {[lsort -unique $routed] ne [lsort -unique $drawn]} {
    lappend failures "pin $name differs from the routed port: [lindex [lsort $drawn] 0] against [lindex [lsort $routed] 0]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend failures "pin [$mterm getName] is not a port of the routed block"
  }
}

# OBSTRUCTIONS
# Metal1 to Metal5 are closed over the whole outline, and no other layer is.
set closed {Metal1 Metal2 Metal3 Metal4 Metal5}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $closed} {
    lappend failures "obstruction on layer $layer"
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach layer $closed {
  if {$layer ni $covered} {
    lappend failures "layer $layer is not closed over the outline"
  }
}

# TOPMETAL2
# The chip's layer: no pin or obstruction of the block may touch it.
set chip_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in {TopVia2 TopMetal2}} { incr chip_shapes }
    }
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] in {TopVia2 TopMetal2}} { incr chip_shapes }
}
if {$chip_shapes > 0} {
  lappend failures "$chip_shapes shapes on TopMetal2 or TopVia2"
}

# VERDICT
puts "abstract: $abstract, $size um, [dict get $pin_count SIGNAL] signal pins on [join $signal_layers { and }],\
  [expr {[dict get $pin_count POWER] + [dict get $pin_count GROUND]}] supply pins on TopMetal1, closed on [join $covered {, }]"
foreach failure $failures {
  puts "FAIL abstract: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS abstract: pins, layers and obstructions match the routed block, nothing on TopMetal2"
