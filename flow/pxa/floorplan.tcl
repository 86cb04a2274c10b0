source flow/pxa/setup.tcl

set block [ord::get_db_block]

# SCAN FLOPS
# The swap comes first, so that the streets are sized for the scan netlist.
swap_scan_flops [setting SCAN_SWAP]

# MACRO TABLE
set table {}
set file [open [setting MACRO_TABLE]]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] column row side instance units
  dict set table $instance [dict create column $column row $row side $side units $units]
}
close $file

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  if {![dict exists $table $name]} {
    error "floorplan: macro $name ([[$inst getMaster] getName]) has no place in [setting MACRO_TABLE]"
  }
  dict set macros $name $inst
}
foreach name [dict keys $table] {
  if {![dict exists $macros $name]} {
    error "floorplan: [setting MACRO_TABLE] names $name, which the netlist lacks"
  }
}

# UNITS
# Registers, clock gates and macros keep their RTL path, such as
# u_mac.g_lane[3].u_lane.product[7]. Synthesis names its own gates freely, so
# each gate joins the unit of everything it drives, found from the registers
# backwards. A gate that drives several units is shared and belongs to none.
proc unit_of {name} {
  if {[regexp {^(u_mac\.g_lane\[\d+\]\.)} $name -> unit] || [regexp {^(u_[a-z_]+\.)} $name -> unit]} {
    return $unit
  }
  return top
}
set unit {}
set pending {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![string match _*_ $name]} {
    dict set unit $name [unit_of [plain_name $inst]]
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
    }
    if {[llength [$net getBTerms]]} { lappend loads "" }
  }
  dict set pending $name [lsort -unique $loads]
}
while {[dict size $pending]} {
  set progress 0
  dict for {name loads} $pending {
    set found {}
    set known 1
    foreach load $loads {
      if {$load eq ""} {
        lappend found top
      } elseif {[dict exists $unit $load]} {
        lappend found [dict get $unit $load]
      } else {
        set known 0
        break
      }
    }
    if {!$known} continue
    set found [lsort -unique $found]
    dict set unit $name [expr {[llength $found] == 1 ? [lindex $found 0] : "shared"}]
    dict unset pending $name
    set progress 1
  }
  # Loops through gates alone cannot be ordered, so what is left is shared.
  if {!$progress} {
    dict for {name loads} $pending { dict set unit $name shared }
    break
  }
}

# CELL AREA BY UNIT
set unit_area {}
set unit_cells {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set owner [dict get $unit [$inst getName]]
  dict incr unit_cells $owner
  dict set unit_area $owner [expr {[dict_value $unit_area $owner 0.0] + $area}]
  set total_area [expr {$total_area + $area}]
}
set report [open [stage_file reports/unit_cells.txt] w]
puts $report [format "%-22s %8s %12s" unit cells area_um2]
foreach owner [lsort -dictionary [dict keys $unit_cells]] {
  puts $report [format "%-22s %8d %12.0f" $owner [dict get $unit_cells $owner] [dict get $unit_area $owner]]
}
puts $report [format "%-22s %8d %12.0f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $total_area]
close $report

# MEASURED STREET AREAS
# STREET_AREAS may name a table of the routed cell area of each street and
# of the converter band, measured on an earlier layout of the same design
# (scripts/street_area.py). The streets are then sized on those areas as
# they stand, with no growth added, in place of the synthesized units'.
set measured {}
if {[info exists ::env(STREET_AREAS)] && $::env(STREET_AREAS) ne ""} {
  set file [open $::env(STREET_AREAS)]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] region area
    if {![string is double -strict $area]} { error "floorplan: unread line in $::env(STREET_AREAS): $line" }
    dict set measured $region $area
  }
  close $file
  if {![dict exists $measured band]} { error "floorplan: $::env(STREET_AREAS) has no converter band (band)" }
}
proc band_area {} {
  upvar #0 measured measured unit_area unit_area
  if {[dict exists $measured band]} { return [dict get $measured band] }
  return [expr {[setting PLACE_GROWTH] * [dict_value $unit_area u_conv. 0.0]}]
}
proc street_growth {street} {
  upvar #0 measured measured
  return [expr {[dict exists $measured $street] ? 1.0 : [setting PLACE_GROWTH]}]
}

# STREET MINIMA
# STREET_MINIMA may raise the smallest height of some streets above
# MIN_STREET, as street:um with the street as a pattern (A,* for column A).
proc street_minimum {street} {
  set minimum [setting MIN_STREET]
  if {[info exists ::env(STREET_MINIMA)]} {
    foreach entry $::env(STREET_MINIMA) {
      set height [lindex [split $entry :] end]
      set pattern [join [lrange [split $entry :] 0 end-1] :]
      if {![string is double -strict $height] || $pattern eq ""} { error "floorplan: cannot read '$entry' in STREET_MINIMA" }
      if {[string match $pattern $street]} { set minimum [expr {max($minimum, $height)}] }
    }
  }
  return $minimum
}

# CHANNELS
# CHANNELS may give each channel its own width, west to east; otherwise
# every channel is CHANNEL wide.
proc channel_width {index} {
  if {[info exists ::env(CHANNELS)] && [llength $::env(CHANNELS)]} {
    if {$index >= [llength $::env(CHANNELS)]} { error "floorplan: CHANNELS gives no width for channel [expr {$index + 1}]" }
    return [lindex $::env(CHANNELS) $index]
  }
  return [setting CHANNEL]
}
proc channels_total {count} {
  set total 0.0
  for {set index 0} {$index < $count} {incr index} { set total [expr {$total + [channel_width $index]}] }
  return $total
}

# COLUMNS AND ROWS
set halo [setting MACRO_HALO]
set columns [lsort -unique [lmap {name place} $table { dict get $place column }]]
set rows [lsort -integer -unique [lmap {name place} $table { dict get $place row }]]
set column_width {}
set macro_height {}
set street_area {}
foreach {name place} $table {
  set master [[dict get $macros $name] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set column [dict get $place column]
  set key [dict get $place row],[dict get $place side]
  dict set column_width $column [expr {max([dict_value $column_width $column 0.0], $width)}]
  dict set macro_height $key [expr {max([dict_value $macro_height $key 0.0], $height)}]
  dict set pair_height $column,$key $height
  set street [dict get $place column],[dict get $place row]
  foreach member [split [dict get $place units] ,] {
    if {$member ne "-"} {
      dict set street_area $street [expr {[dict_value $street_area $street 0.0] + [dict_value $unit_area $member 0.0]}]
    }
  }
}
if {[dict size $measured]} {
  foreach street [dict keys $street_area] {
    if {![dict exists $measured $street]} { error "floorplan: $::env(STREET_AREAS) has no area for street $street" }
  }
  foreach street [dict keys $measured] {
    if {$street ne "band"} { dict set street_area $street [dict get $measured $street] }
  }
}
set macro_area 0.0
dict for {name inst} $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Streets hold their lanes' cells, grown by what repair, hold cells and the
# tree add, at the target utilization, and the converter band holds the
# converter's alike.
set row_gap [expr {2 * $halo}]
set channel [channel_width 0]
set target [expr {[setting UTILIZATION] / 100.0}]
proc street_heights {density} {
  upvar column_width column_width street_area street_area rows rows columns columns
  set heights {}
  foreach row $rows {
    set need [setting MIN_STREET]
    foreach column $columns {
      set area [dict_value $street_area $column,$row 0.0]
      set need [expr {max($need, [street_growth $column,$row] * $area / ($density * [dict get $column_width $column]))}]
    }
    dict set heights $row $need
  }
  return $heights
}
proc outline {density} {
  upvar column_width column_width street_area street_area rows rows columns columns macro_height macro_height \
    row_gap row_gap channel channel unit_area unit_area table table
  set heights [street_heights $density]
  set height [expr {[setting SOUTH_BAND] + [setting NORTH_BAND] + $row_gap * ([llength $rows] - 1)}]
  foreach row $rows {
    set height [expr {$height + [dict get $macro_height $row,lower] + [dict get $heights $row] + [dict get $macro_height $row,upper]}]
  }
  set band [expr {max([setting CONVERTER_BAND], [band_area] / ($density * $height))}]
  set width [expr {$band + [channels_total [expr {[llength $columns] - 1}]] + [setting EAST_BAND]}]
  foreach column $columns {
    set width [expr {$width + [dict get $column_width $column]}]
  }
  return [list $heights $band $width $height]
}

# A wide street's region also spans the channel to its west and, in the
# last column, the east band, so that a unit too large for its column's
# width stands beside its macros instead of stretching the column.
proc street_width {street} {
  upvar column_width column_width columns columns
  set column [lindex [split $street ,] 0]
  set width [dict get $column_width $column]
  if {$street in [wide_streets]} {
    set index [lsearch $columns $column]
    if {$index > 0} { set width [expr {$width + [channel_width [expr {$index - 1}]]}] }
    if {$column eq [lindex $columns end]} { set width [expr {$width + [setting EAST_BAND]}] }
  }
  return $width
}
proc wide_streets {} {
  return [expr {[info exists ::env(WIDE_STREETS)] ? $::env(WIDE_STREETS) : ""}]
}

# In stacked columns each column piles up its own pairs, so that a tall pair
# pads no street of another column.
proc stacked_outline {density {fixed_height 0}} {
  upvar column_width column_width street_area street_area columns columns pair_height pair_height \
    row_gap row_gap channel channel unit_area unit_area table table halo halo
  set pairs {}
  foreach {name place} $table {
    dict set pairs [dict get $place column],[dict get $place row] 1
  }
  set column_height {}
  set heights {}
  foreach street [lsort -dictionary [dict keys $pairs]] {
    lassign [split $street ,] column row
    set area [dict_value $street_area $street 0.0]
    set need [expr {max([street_minimum $street], [street_growth $street] * $area / ($density * [street_width $street]))}]
    dict set heights $street $need
    set pair [expr {[dict get $pair_height $street,lower] + $need + [dict get $pair_height $street,upper]}]
    if {[dict exists $column_height $column]} { set pair [expr {$pair + $row_gap}] }
    dict set column_height $column [expr {[dict_value $column_height $column 0.0] + $pair}]
  }
  set height [expr {[setting SOUTH_BAND] + [setting NORTH_BAND] + [tcl::mathfunc::max {*}[dict values $column_height]]}]
  if {$fixed_height > 0} {
    if {$height > $fixed_height + 0.01} {
      error [format "floorplan: the columns need %.1f um at a street density of %.0f%%, and the frozen core has %.1f um" \
        $height [expr {100 * $density}] $fixed_height]
    }
    set height $fixed_height
  }

  # A column shorter than the tallest spreads the difference over its
  # streets, or gives it all to the street that SPARE_STREETS names for it,
  # so that a later revision can grow that street and leave the others
  # where they are.
  foreach column $columns {
    set streets [lsearch -all -inline -glob [dict keys $heights] $column,*]
    set named [lsearch -all -inline -glob [setting SPARE_STREETS] $column,*]
    if {[llength $named]} { set streets $named }
    set spare [expr {$height - [setting SOUTH_BAND] - [setting NORTH_BAND] - [dict get $column_height $column]}]
    foreach street $streets {
      dict set heights $street [expr {[dict get $heights $street] + $spare / [llength $streets]}]
    }
  }
  set band [expr {max([setting CONVERTER_BAND], [band_area] / ($density * $height))}]
  set width [expr {$band + [channels_total [expr {[llength $columns] - 1}]] + [setting EAST_BAND]}]
  foreach column $columns {
    set width [expr {$width + [dict get $column_width $column]}]
  }
  return [list $heights $band $width $height]
}

# FROZEN OUTLINE
# A later revision keeps the die and the pins of a routed layout, and lays
# its own columns out inside the same core.
set site_width 0.48
set row_height 3.78
set margin [setting DIE_MARGIN]
set frozen_pins {}
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : ""}]
if {$outline_def ne ""} {
  set file [open $outline_def]
  set units 0
  set die {}
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
      continue
    }
    if {[regexp {^PINS \d+} $line]} { set section pins; continue }
    if {$section ne "pins"} continue
    if {[string match "END PINS*" $line]} break
    append statement " $line"
    if {![string match "*;*" $line]} continue
    if {![string match "*USE SIGNAL*" $statement] && ![string match "*USE CLOCK*" $statement] && ![string match "*USE RESET*" $statement]} {
      set statement ""
      continue
    }
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} \
        $statement -> name layer x0 y0 x1 y1 x y]} {
      error "floorplan: unread pin in $outline_def: [string range $statement 0 120]"
    }
    lappend frozen_pins [list [string map {\\ ""} $name] $layer [expr {($x + ($x0 + $x1) / 2.0) / $units}] \
      [expr {($y + ($y0 + $y1) / 2.0) / $units}]]
    set statement ""
  }
  close $file
  if {![llength $die] || ![llength $frozen_pins]} {
    error "floorplan: no die area or no pins in $outline_def"
  }
  lassign $die die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

set density [expr {[setting STREET_DENSITY] / 100.0}]
if {$outline_def ne ""} {
  # The streets take the lowest density from STREET_DENSITY up at which the
  # columns fit the frozen core, and the band what the columns and channels
  # leave of its width.
  while {[catch {stacked_outline $density [expr {$core_height - $row_height}]} result]} {
    if {$density >= 0.95} { error $result }
    set density [expr {$density + 0.0025}]
  }
  lassign $result heights band
  set band [expr {$core_width - [channels_total [expr {[llength $columns] - 1}]] - [setting EAST_BAND] \
    - [tcl::mathop::+ {*}[dict values $column_width]]}]
} elseif {[setting STACKING] eq "columns"} {
  lassign [stacked_outline $density] heights band core_width core_height
} else {
  lassign [outline $density] heights band core_width core_height
}
set utilization [expr {[setting PLACE_GROWTH] * $total_area / ($core_width * $core_height - $macro_area)}]

# DIE AND ROWS
if {$outline_def eq ""} {
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  # The rows start on the site grid above the margin, which costs one row.
  if {[setting STACKING] eq "columns"} {
    set core_height [expr {$core_height + $row_height}]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
initialize_floorplan -site [setting SITE] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [setting SIGNAL_LAYERS]

# MACROS
# Each pair faces its street: the lower macro mirrored at the bottom of its
# row (pins up), the upper one upright at the top (pins down). A pair of
# shorter macros gets a taller street, so that no cells sit behind a macro,
# away from its pins.
set x [expr {$margin + $band}]
foreach column $columns {
  dict set column_x $column $x
  set x [expr {$x + [dict get $column_width $column]}]
  if {[lsearch $columns $column] < [llength $columns] - 1} { set x [expr {$x + [channel_width [lsearch $columns $column]]}] }
}
if {[setting STACKING] eq "columns"} {
  foreach column $columns {
    set y [expr {[microns [[$block getCoreArea] yMin]] + [setting SOUTH_BAND]}]
    foreach street [lsort -dictionary [lsearch -all -inline -glob [dict keys $heights] $column,*]] {
      set pair [expr {[dict get $pair_height $street,lower] + [dict get $heights $street] + [dict get $pair_height $street,upper]}]
      dict set pair_span $street [list $y [expr {$y + $pair}]]
      set y [expr {$y + $pair + $row_gap}]
    }
  }
} else {
  set y [expr {$margin + [setting SOUTH_BAND]}]
  foreach row $rows {
    set row_height [expr {[dict get $macro_height $row,lower] + [dict get $heights $row] + [dict get $macro_height $row,upper]}]
    foreach column $columns {
      dict set pair_span $column,$row [list $y [expr {$y + $row_height}]]
    }
    set y [expr {$y + $row_height + $row_gap}]
  }
}
set placement [open [stage_file reports/macro_placement.txt] w]
foreach {name place} $table {
  set inst [dict get $macros $name]
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  lassign [dict get $pair_span [dict get $place column],[dict get $place row]] row_bottom row_top
  set macro_x [snap [dict get $column_x [dict get $place column]] $site_width]
  set street [dict get $place column],[dict get $place row]
  if {[dict get $place side] eq "lower"} {
    set macro_y [snap $row_bottom 0.01]
    set orientation MX
    dict set street_bottom $street [expr {$macro_y + $height}]
  } else {
    set macro_y [snap [expr {$row_top - $height}] 0.01]
    set orientation R0
    dict set street_top $street $macro_y
  }
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts $placement [format "%-45s %s %s %-5s %s %9.2f %9.2f" $name [dict get $place column] [dict get $place row] \
    [dict get $place side] $orientation $macro_x $macro_y]
}
close $placement

# KEEP-OUTS
# Rows stop a halo short of every macro, and a hard blockage covers the same
# ring, so that the pin edges stay free for their Metal2 access. The bands
# behind the outer rows' macros are blocked too: a cell there would reach its
# macro's pins only around the macro.
cut_rows -halo_width_x $halo -halo_width_y $halo
set core [$block getCoreArea]
dict for {name inst} $macros {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - [dbu $halo]}]
  set x_max [expr {[$box xMax] + [dbu $halo]}]
  odb::dbBlockage_create $block $x_min [expr {[$box yMin] - [dbu $halo]}] $x_max [expr {[$box yMax] + [dbu $halo]}]
  set place [dict get $table $name]
  set below [expr {[$box yMin] - [$core yMin]}]
  set above [expr {[$core yMax] - [$box yMax]}]
  if {[dict get $place side] eq "lower" && $below > 0 && $below <= [dbu [expr {[setting SOUTH_BAND] + 1}]]} {
    odb::dbBlockage_create $block $x_min [$core yMin] $x_max [$box yMin]
  }
  if {[dict get $place side] eq "upper" && $above > 0 && $above <= [dbu [expr {[setting NORTH_BAND] + 1}]]} {
    odb::dbBlockage_create $block $x_min [$box yMax] $x_max [$core yMax]
  }
}

# A macro narrower than its column leaves a pocket beside it, outside the
# street. Cells there reach the street only around the macro, so the whole
# span of each row outside its streets is blocked.
foreach street [dict keys $street_bottom] {
  lassign [split $street ,] column row
  lassign [dict get $pair_span $street] row_bottom row_top
  set x_min [dbu [dict get $column_x $column]]
  set x_max [expr {$x_min + [dbu [dict get $column_width $column]]}]
  odb::dbBlockage_create $block $x_min [dbu $row_bottom] $x_max [dbu [dict get $street_bottom $street]]
  odb::dbBlockage_create $block $x_min [dbu [dict get $street_top $street]] $x_max [dbu $row_top]
}

# FENCES
# Each street is a region for the units at its macros' pins, because the
# placer does not see that a macro blocks the routes across it: a lane's
# cell on the far side of its macro would reach the pins only around it. The
# converter's region also spans the converter band. Repair and clock cells
# join the street where they stand, before each legalization.
#
# A unit that the table names at a street's macros is fenced there. A unit
# that owns macros in several streets, such as the lanes' MAC array, and is
# named at none serves all of them and is left to the placer.
set street_units {}
set named_units {}
set owner_streets {}
foreach {name place} $table {
  set street [dict get $place column],[dict get $place row]
  foreach member [split [dict get $place units] ,] {
    if {$member ne "-"} {
      dict lappend street_units $street $member
      dict set named_units $member $street
    }
  }
  dict lappend owner_streets "[lindex [split $name .] 0]." $street
}
dict for {owner streets} $owner_streets {
  if {[dict exists $named_units $owner] || [llength [lsort -unique $streets]] > 1} continue
  dict lappend street_units [lindex $streets 0] $owner
}
dict for {street units} $street_units {
  dict set street_units $street [lsort -unique $units]
}

set fence_members {}
dict for {street units} $street_units {
  lassign [split $street ,] column row
  set x_min [dbu [dict get $column_x $column]]
  set x_max [expr {$x_min + [dbu [dict get $column_width $column]]}]
  if {$street in [wide_streets]} {
    set index [lsearch $columns $column]
    if {$index > 0} { set x_min [expr {$x_min - [dbu [channel_width [expr {$index - 1}]]]}] }
    if {$column eq [lindex $columns end]} { set x_max [$core xMax] }
  }
  set y_min [dbu [expr {[dict get $street_bottom $street] + $halo}]]
  set y_max [dbu [expr {[dict get $street_top $street] - $halo}]]
  set region [odb::dbRegion_create $block "street_$column$row"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  if {"u_conv." in $units} {
    odb::dbBox_create $region [$core xMin] [$core yMin] [dbu [expr {$margin + $band - $halo}]] [$core yMax]
  }
  set group [odb::dbGroup_create $region "street_$column$row"]
  foreach member $units {
    dict set fence_members $member $group
  }
}
set fenced 0
foreach inst [$block getInsts] {
  set owner [dict get $unit [$inst getName]]
  if {[dict exists $fence_members $owner] && ![[$inst getMaster] isBlock]} {
    [dict get $fence_members $owner] addInst $inst
    # A unit's own cell keeps its street for good: the later stages move
    # only repair and clock cells between streets.
    odb::dbBoolProperty_create $inst unit_fence 1
    incr fenced
  }
}
puts "fences: $fenced cells in the streets' regions"

# PINS
# Ports are found by name and spread along their edge: samples over the
# middle third of the west edge, the pixel stream at the queue street, clock
# and reset at the north middle, APB at the north-east, scan at the south.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary $names]
}
proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2}]
    dict lappend ::pin_plan $edge [list $name $along]
    incr index
  }
}

# Where a macro stands at the north or south edge of the core with no band
# behind it, its pins' edge is closed to a wire from the pin. Pins planned
# there move into the nearest open span (band, channel or street end), and
# each span that takes pins spreads all of its own evenly.
proc open_spans {edge} {
  upvar macros macros halo halo margin margin core_width core_width
  set core [[ord::get_db_block] getCoreArea]
  set closed {}
  dict for {name inst} $macros {
    set box [$inst getBBox]
    set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$gap <= [dbu [expr {$halo + 1}]]} {
      lappend closed [list [expr {[microns [$box xMin]] - $halo - 2}] [expr {[microns [$box xMax]] + $halo + 2}]]
    }
  }
  set spans {}
  set x $margin
  foreach interval [lsort -real -index 0 $closed] {
    lassign $interval low high
    if {$low > $x + 4} { lappend spans [list $x $low] }
    set x [expr {max($x, $high)}]
  }
  if {$margin + $core_width > $x + 4} { lappend spans [list $x [expr {$margin + $core_width}]] }
  return $spans
}
proc place_planned_pins {} {
  upvar die_width die_width die_height die_height macros macros halo halo margin margin core_width core_width
  dict for {edge plan} $::pin_plan {
    set band [dict get {north NORTH_BAND south SOUTH_BAND west CONVERTER_BAND east EAST_BAND} $edge]
    if {$edge in {north south} && [setting $band] < 1} {
      set spans [open_spans $edge]
      set members {}
      set moved {}
      foreach item $plan {
        lassign $item name along
        set best 0
        set distance inf
        set index 0
        foreach span $spans {
          lassign $span low high
          set away [expr {$along < $low ? $low - $along : ($along > $high ? $along - $high : 0)}]
          if {$away < $distance} { set distance $away; set best $index }
          incr index
        }
        dict lappend members $best $item
        if {$distance > 0} { dict set moved $best 1 }
      }
      set plan {}
      dict for {index items} $members {
        if {![dict exists $moved $index]} {
          lappend plan {*}$items
          continue
        }
        lassign [lindex $spans $index] low high
        set items [lsort -real -index 1 $items]
        set count [llength $items]
        set step [expr {($high - $low) / ($count + 1)}]
        set position 1
        foreach item $items {
          lappend plan [list [lindex $item 0] [expr {$low + $position * $step}]]
          incr position
        }
      }
    }
    foreach item $plan {
      lassign $item name along
      switch -- $edge {
        west  { set layer [setting PIN_LAYER_HORIZONTAL]; set location [list 0 [snap $along 0.42]] }
        east  { set layer [setting PIN_LAYER_HORIZONTAL]; set location [list $die_width [snap $along 0.42]] }
        north { set layer [setting PIN_LAYER_VERTICAL]; set location [list [snap $along 0.48] $die_height] }
        south { set layer [setting PIN_LAYER_VERTICAL]; set location [list [snap $along 0.48] 0] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
  }
}

set pin_plan {}
if {[llength $frozen_pins]} {
  foreach pin $frozen_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  set ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {SIGNAL CLOCK RESET} ? 1 : [continue]} }]]
  if {$ports != [llength $frozen_pins]} {
    error "floorplan: [llength $frozen_pins] pins in $outline_def for $ports signal ports"
  }
} else {
  set samples [ports_like {smp_data*}]
  set samples [concat [lrange $samples 0 127] smp_valid smp_push [lrange $samples 128 end]]
  spread_pins $samples west [expr {$die_height / 3}] [expr {2 * $die_height / 3}]

  foreach {name place} $table {
    if {"u_outq." in [split [dict get $place units] ,]} { set queue_street [dict get $place column],[dict get $place row] }
  }
  set queue_bottom [dict get $street_bottom $queue_street]
  set queue_top [dict get $street_top $queue_street]
  set pixel_ports [concat [ports_like {pix_data*}] pix_valid pix_last pix_ready]
  set queue_middle [expr {($queue_bottom + $queue_top) / 2}]
  set pixel_reach [expr {max(($queue_top - $queue_bottom) / 2 - 10, 1.5 * [llength $pixel_ports])}]
  spread_pins $pixel_ports east [expr {$queue_middle - $pixel_reach}] [expr {$queue_middle + $pixel_reach}]

  set middle [expr {$die_width / 2}]
  spread_pins {core_clk core_rst_n} north [expr {$middle - 3}] [expr {$middle + 3}]
  set east_column [setting REGISTER_COLUMN]
  set east_x [dict get $column_x $east_column]
  spread_pins laser_trig north [expr {$east_x + 20}] [expr {$east_x + 20}]
  set apb_ports [concat pclk presetn apb_psel apb_penable apb_pwrite [ports_like {apb_paddr*}] [ports_like {apb_pwdata*}] \
    [ports_like {apb_prdata*}] apb_pready apb_pslverr]
  set apb_end [expr {$east_column eq [lindex $columns end] ? $die_width - $margin - 20 : $east_x + [dict get $column_width $east_column] - 20}]
  spread_pins $apb_ports north [expr {$east_x + 0.35 * [dict get $column_width $east_column]}] $apb_end

  set strip [expr {$core_width / ([setting SCAN_CHAINS] - 1)}]
  for {set chain 0} {$chain < [setting SCAN_CHAINS] - 1} {incr chain} {
    set strip_x [expr {$margin + $chain * $strip}]
    spread_pins [list "scan_in\[$chain\]"] south [expr {$strip_x + 0.25 * $strip}] [expr {$strip_x + 0.25 * $strip}]
    spread_pins [list "scan_out\[$chain\]"] south [expr {$strip_x + 0.75 * $strip}] [expr {$strip_x + 0.75 * $strip}]
  }
  set apb_chain [setting SCAN_APB_CHAIN]
  spread_pins [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"] south [expr {$die_width - $margin - 60}] [expr {$die_width - $margin - 40}]
  spread_pins {scan_en scan_mode} south [expr {$middle + 0.5 * $strip - 3}] [expr {$middle + 0.5 * $strip + 3}]
  place_planned_pins
}

# SUMMARY
set summary [open [stage_file reports/floorplan.txt] w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $summary [format "converter band %.1f um, street density %.3f, planned utilization after growth %.3f" $band $density $utilization]
puts $summary [format "stacking %s, channels %s um, east band %.1f um" [setting STACKING] \
  [join [lmap index [lsearch -all $columns *] { if {$index == 0} continue; format %.1f [channel_width [expr {$index - 1}]] }] " / "] [setting EAST_BAND]]
foreach street [lsort [dict keys $street_bottom]] {
  set bottom [dict get $street_bottom $street]
  set top [dict get $street_top $street]
  puts $summary [format "street %s %.1f um high (y %.1f to %.1f), logic %.0f um2" $street [expr {$top - $bottom}] \
    $bottom $top [dict_value $street_area $street 0.0]]
}
close $summary

save_stage 1_floorplan
