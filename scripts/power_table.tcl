# POWER TABLE
# Power of a routed layout by instance, on given parasitics and activity, for
# scripts/power_table.py to group. Run in the open tool's shell (openroad)
# with these variables in the environment:
#   POWER_LIBS      Liberty files of the power corner, standard cells first
#   POWER_DB        the layout (.odb)
#   POWER_SPEF      its parasitics at the power corner
#   POWER_SDC       constraints to read (clocks, port loads), or empty
#   POWER_ACTIVITY  a Tcl file that sets the activity of pins and ports
#   POWER_OUT       folder for the tables
# It writes:
#   instances.tsv   instance, cell, class, internal, switching, leakage (W),
#                   and for a flip-flop its internal power with only the
#                   clock pin moving (the rest of its pins held at their duty)
#   clock_nets.tsv  each clock net: driver and loads (cell/pin)
#   pins.tsv        toggle rate (1/s) and duty of the pins that the tables
#                   read: flip-flop CLK, D and Q, clock gate pins, macro
#                   enables and clocks
# The clock network is traced from the clock ports through buffers,
# inverters and clock gates. A check that can't run ends with exit 1.

proc fail {message} {
  puts "POWER TABLE FAIL: $message"
  exit 1
}

foreach name {POWER_LIBS POWER_DB POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach lib $::env(POWER_LIBS) {
  if {![file exists $lib]} { fail "no Liberty file $lib" }
  read_liberty $lib
}
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY} {
  if {![file exists $::env($name)]} { fail "no file $::env($name) ($name)" }
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
  foreach sdc $::env(POWER_SDC) { source $sdc }
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
file mkdir $::env(POWER_OUT)

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Nets reached from the clock ports through cells that pass a clock on
proc passes_clock {master} {
  return [regexp {_(buf|inv|slgcp|lgcp|dlygate)[a-z0-9]*_[0-9]+$} $master]
}
array set clock_net {}
array set clock_cell {}
set queue {}
foreach port {core_clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no clock port $port" }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[info exists clock_net($name)]} continue
  set clock_net($name) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![passes_clock $master]} continue
    # A clock gate passes the clock on from its clock pin only
    if {[regexp {lgcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set clock_cell([string map {\\ {}} [$inst getName]]) 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}
if {[array size clock_cell] == 0} { fail "no clock buffer found" }

proc activity_of {pin} {
  set activity [get_property $pin activity]
  return [list [lindex $activity 0] [lindex $activity 1]]
}

# INSTANCES
set flops {}
set rows {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_(fill|decap)} $cell]} continue
  set plain [string map {\\ {}} $name]
  if {[info exists clock_cell($plain)]} {
    set class [expr {[regexp {lgcp} $cell] ? "clock_gate" : "clock_buffer"}]
  } elseif {[regexp {^RM_IHPSG13} $cell]} {
    set class memory
  } elseif {[regexp {^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllr|dlhq|dfrbp)} $cell]} {
    set class register
    lappend flops $inst
    set is_flop($name) 1
  } elseif {[regexp {^sg13g2_(tiehi|tielo|antennanp)} $cell]} {
    set class other
  } else {
    set class logic
  }
  set power [sta::instance_power $inst $scene]
  dict set rows $plain [list $cell $class {*}[lrange $power 0 2]]
}

# MEMORY PINS
# Every signal input of each memory, with the activity that the power above
# was computed with, read before any activity changes.
set memory_pins {}
foreach inst [sta::network_leaf_instances] {
  if {![regexp {^RM_IHPSG13} [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "input"} continue
    dict lappend memory_pins [get_full_name $inst] [list $pin {*}[activity_of $pin]]
  }
}

# PINS
set table [open $::env(POWER_OUT)/pins.tsv w]
puts $table "pin\ttoggle_per_s\tduty"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^RM_IHPSG13} $cell]} {
    set wanted {^[AB]_(MEN|WEN|REN|CLK)$}
  } elseif {[regexp {lgcp} $cell]} {
    set wanted {.}
  } elseif {[info exists is_flop([get_full_name $inst])]} {
    set wanted {^(CLK|D|Q)$}
  } else continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {![regexp $wanted [get_property $pin lib_pin_name]]} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $pin]] {*}[activity_of $pin]] \t]
  }
}
close $table

# CLOCK NETS
# Each clock net's driver and loads (cell/pin); the grouping
# script takes the wire capacitance from the parasitics and the pins' from
# Liberty.
set table [open $::env(POWER_OUT)/clock_nets.tsv w]
puts $table "net\tdriver\tloads"
foreach name [lsort [array names clock_net]] {
  set net [$block findNet $name]
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin_name
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "-"} {
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
  }
  puts $table [join [list $name $driver [join $loads " "]] \t]
}
close $table

# Flip-flops with only the clock pin moving: every other signal pin keeps its
# duty and toggles no more. The duties are read for all pins first, since a
# query after a change of activity propagates it through the whole design.
set held {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set duty [lindex [activity_of $pin] 1]
    if {![string is double -strict $duty]} { set duty 0 }
    lappend held $pin $duty
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only {}
foreach inst $flops {
  dict set clock_only [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
}
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_only_w"
dict for {name row} $rows {
  set extra [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : "-"}]
  puts $table [join [list $name {*}$row $extra] \t]
}
close $table

# MEMORY POWER BY PIN GROUP
# Each memory's inputs are held at the activity read above, then the toggles
# of its mask pins, its data pins and its address pins are taken away in
# turn; each step's drop is that group's share. What is left is the clock
# and enable pins' share with the leakage.
set table [open $::env(POWER_OUT)/memory_pins.tsv w]
puts $table "instance\ttotal_w\tmask_w\tdata_w\taddress_w\trest_w"
proc memory_total {inst} {
  return [tcl::mathop::+ {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]]
}
dict for {name pins} $memory_pins {
  set inst [get_cells $name]
  foreach entry $pins {
    lassign $entry pin toggles duty
    if {![string is double -strict $toggles] || ![string is double -strict $duty]} { fail "no activity on [get_full_name $pin]" }
    sta::set_power_pin_activity $pin $toggles $duty
  }
  set total [memory_total $inst]
  set row [string map {\\ {}} $name]
  set steps {}
  foreach group {{^[AB]_BM\[} {^[AB]_DIN\[} {^[AB]_ADDR\[}} {
    foreach entry $pins {
      lassign $entry pin toggles duty
      if {[regexp $group [get_property $pin lib_pin_name]]} { sta::set_power_pin_activity $pin 0 $duty }
    }
    lappend steps [memory_total $inst]
  }
  lassign $steps no_mask no_data no_address
  puts $table [join [list $row $total [expr {$total - $no_mask}] [expr {$no_mask - $no_data}] \
    [expr {$no_data - $no_address}] $no_address] \t]
}
close $table

puts "SCRIPT FINISHED"
