source flow/lib/common.tcl

set corner $::env(CLOCK_CORNER)
set clock_name core_clk
set report [open $::env(CLOCK_REPORT) w]
set sink_table [open $::env(CLOCK_REPORT).sinks w]

# ONE CORNER
# Each corner is read alone, so that every arrival and slew below belongs to it.
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
switch -- $corner {
  slow { set libraries [concat [setting SLOW_LIBS] [setting MACRO_SLOW_LIBS]] }
  fast { set libraries [concat [setting FAST_LIBS] [setting MACRO_FAST_LIBS]] }
  default { error "clock check: unknown corner $corner" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

# FUNCTIONAL MODE
set ::clock_tree_built 1
read_sdc constraints/pxa_func.sdc
source [setting LAYER_RC]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  source $::env(FAULT)
}
# The limits bind the tree's own delay, so the derates that the timing
# constraints put on every path are taken off here.
unset_timing_derate

# PARASITICS
set block [ord::get_db_block]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set routed [expr {[[[$block findBTerm $clock_name] getNet] getWire] ne "NULL"}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TREE AND SINKS
# Buffers, inverters and clock gates carry the clock on, and every other pin
# that it reaches is a sink.
set tree_cell {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)}
set tree_pins {}
set sinks {}
set visited {}
set nets [get_nets -of_objects [get_ports $clock_name]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[regexp $tree_cell [get_property $inst ref_name]]} {
      lappend tree_pins $pin
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend tree_pins $output
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend nets $next }
      }
    } else {
      lappend sinks $pin
    }
  }
}

# Every clock pin of a macro must be among the sinks.
set macro_clock_pins {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[string match {?_CLK} [get_property $pin lib_pin_name]]} {
      lappend macro_clock_pins [get_full_name $pin]
    }
  }
}

# Every driver in the tree must have its wires, or the timer sees none on it.
set annotation [file join [file dirname $::env(CLOCK_REPORT)] unannotated_$corner.txt]
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set unannotated {}
foreach line [split [read $file] \n] {
  if {[llength $line] == 1} { dict set unannotated [lindex $line 0] 1 }
}
close $file
set bare_drivers {}
foreach pin [concat [get_ports $clock_name] $tree_pins] {
  set name [get_full_name $pin]
  if {[dict exists $unannotated $name]} { lappend bare_drivers $name }
}

# ARRIVALS
set kinds {register 0 macro 0 other 0}
set latest {-1 ""}
set earliest {1e9 ""}
set macro_latest {-1 ""}
set macro_earliest {1e9 ""}
set unclocked {}
set reached {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {[string match {RM_IHPSG13_*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind macro
    dict set reached $name 1
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set kind other
  }
  dict incr kinds $kind
  puts $sink_table [format "%s\t%s\t%s\t%s" $kind $name $arrival $slew]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  if {$arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
  if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
  if {$kind eq "macro"} {
    if {$arrival > [lindex $macro_latest 0]} { set macro_latest [list $arrival $name] }
    if {$arrival < [lindex $macro_earliest 0]} { set macro_earliest [list $arrival $name] }
  }
}
set missing_macro_pins {}
foreach name $macro_clock_pins {
  if {![dict exists $reached $name]} { lappend missing_macro_pins $name }
}

# SLEW ON THE TREE
set slowest {-1 ""}
foreach pin [concat $tree_pins $sinks] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > [lindex $slowest 0]} {
    set slowest [list $slew [get_full_name $pin]]
  }
}

# A clock-path limit, as the constraints set it, is read back from the timer.
set limit none
set written [file join [file dirname $::env(CLOCK_REPORT)] constraints_$corner.sdc]
write_sdc $written
set file [open $written]
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![string match "*$clock_name*" $line] && [string match {*get_clocks*} $line]} continue
  regexp {\s(-?[0-9.]+(?:e-?[0-9]+)?)\s} $line -> value
  if {$limit eq "none" || $value < $limit} { set limit $value }
}
close $file

# REPORT
puts $report "corner $corner"
puts $report "clock $clock_name"
puts $report "parasitics $parasitics"
puts $report "sinks [llength $sinks] registers [dict get $kinds register] macros [dict get $kinds macro] other [dict get $kinds other]"
puts $report "tree_pins [llength $tree_pins]"
puts $report "unannotated [llength $bare_drivers] [lrange $bare_drivers 0 3]"
puts $report "macro_clock_pins [llength $macro_clock_pins] missing [llength $missing_macro_pins] [lrange $missing_macro_pins 0 3]"
puts $report "unclocked [llength $unclocked] [lrange $unclocked 0 3]"
puts $report [format "latest %.4f %s" {*}$latest]
puts $report [format "earliest %.4f %s" {*}$earliest]
puts $report [format "macro_latest %.4f %s" {*}$macro_latest]
puts $report [format "macro_earliest %.4f %s" {*}$macro_earliest]
puts $report [format "slew_max %.4f %s" {*}$slowest]
puts $report "slew_limit $limit"
close $report
close $sink_table
