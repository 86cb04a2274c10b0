source flow/lib/common.tcl

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

proc milliwatts {watts} {
  return [format "%8.3f" [expr {$watts * 1000.0}]]
}

# INPUTS
set stage [setting POWER_STAGE]
set database [stage_file $stage.odb]
set spef [setting POWER_SPEF]
set activity [setting POWER_ACTIVITY]
set report_file [setting POWER_REPORT]
set minimum_share [setting POWER_MIN_ANNOTATED]
foreach file [concat $database $spef $activity [setting TYPICAL_LIBS] [setting MACRO_TYPICAL_LIBS]] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
file delete $report_file

# TYPICAL CORNER
foreach lib [concat [setting TYPICAL_LIBS] [setting MACRO_TYPICAL_LIBS]] {
  read_liberty $lib
}
read_db $database

# Behind the clock tree the clocks are propagated through it, and before it
# they are ideal.
if {$stage ni {3_place}} {
  set ::clock_tree_built 1
}
read_sdc constraints/pxa_func.sdc
source [setting LAYER_RC]

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, layer RC of [setting LAYER_RC]"
}

# ACTIVITY
# The simulator folds each cell's pins into the nets of the netlist, so the
# file holds the netlist's nets and ports. read_saif takes the ports, and
# each net's activity goes to every pin on the net of that name.
if {[catch {read_saif -scope [setting POWER_SCOPE] $activity} message]} {
  fail "activity file $activity not read: $message"
}
set saif [open $activity r]
set duration 0
set depth 0
set nets_found 0
set nets_missing 0
set scope_depth [llength [split [setting POWER_SCOPE] /]]
while {[gets $saif line] >= 0} {
  if {[regexp {^\(DURATION ([0-9.]+)\)} $line -> duration]} continue
  if {[regexp {^\(TIMESCALE 1 ps\)} $line]} {
    set picoseconds 1
    continue
  }
  if {[string match "(INSTANCE *" $line]} {
    incr depth
    continue
  }
  if {$depth != $scope_depth} continue
  if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $line -> name low high toggles]} continue
  # Dots and dollars stand unescaped in the database's names
  set name [string map {\\. . \\$ $} $name]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr nets_missing
    continue
  }
  incr nets_found
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] && $low + $high > 0} {
    set_power_activity -pins $pins -density [expr {$toggles / ($duration * 1e-3)}] -duty [expr {double($high) / ($low + $high)}]
  }
}
close $saif
if {![info exists picoseconds] || $duration <= 0} {
  fail "activity file $activity has no duration in ps"
}
puts "activity: $nets_found nets found, $nets_missing not found,"

# ANNOTATION
# The registers' data and output pins, and the clock gates' enable and
# output, are on nets of the synthesized netlist, which placement keeps by
# name. Their clock pins take the clock, or the activity propagated from a
# gate's output through the tree, and reset pins sit behind the reset trees'
# buffers.
proc origin {pin} {
  return [lindex [get_property $pin activity] 2]
}

proc pin_share {pins} {
  set annotated 0
  set missing {}
  foreach pin $pins {
    if {[origin $pin] eq "user"} {
      incr annotated
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  return [list $annotated [llength $pins] $missing]
}

set registers [get_cells -quiet [all_registers -edge_triggered] -filter "ref_name =~ sg13g2_*"]
set register_pins {}
set register_clocks {}
foreach pin [get_pins -of_objects $registers] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "CLK"} {
    lappend register_clocks $pin
  } elseif {$name in {D Q Q_N}} {
    lappend register_pins $pin
  }
}
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*" *]
set clock_gate_pins [get_pins -of_objects $clock_gates -filter "name == GATE || name == GCLK"]
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
lassign [pin_share $register_pins] register_annotated register_total register_missing
lassign [pin_share $clock_gate_pins] gate_annotated gate_total gate_missing
lassign [pin_share $register_clocks] clock_annotated clock_total clock_missing

# POWER
lassign [sta::design_power [sta::cmd_scene]] \
  total_internal total_switching total_leakage total \
  register_internal register_switching register_leakage register_power \
  logic_internal logic_switching logic_leakage logic_power \
  clock_internal clock_switching clock_leakage clock_power \
  memory_internal memory_switching memory_leakage memory_power

# REPORT
set register_share [expr {100.0 * $register_annotated / max($register_total, 1)}]
set gate_share [expr {100.0 * $gate_annotated / max($gate_total, 1)}]
set out [open $report_file.new w]
puts $out "stage        $stage ($database)"
puts $out "corner       typical, [join [concat [setting TYPICAL_LIBS] [setting MACRO_TYPICAL_LIBS]] {, }]"
puts $out "parasitics   $parasitics"
puts $out "activity     $activity, scope [setting POWER_SCOPE], [format %.3f [expr {$duration * 1e-6}]] us"
puts $out ""
puts $out "ANNOTATION"
puts $out [format "register pins  %6d of %6d from the file (%.1f%%)" $register_annotated $register_total $register_share]
puts $out [format "clock gate pins %5d of %6d from the file (%.1f%%)" $gate_annotated $gate_total $gate_share]
puts $out [format "register clock pins %d of %d from the file, the others from the clock or a gate" $clock_annotated $clock_total]
puts $out [format "activity nets %d found in the database, %d not found" $nets_found $nets_missing]
puts $out ""
puts $out "POWER (mW)          internal switching  leakage    total"
foreach {name internal switching leakage sum} [list \
  "clock network" $clock_internal $clock_switching $clock_leakage $clock_power \
  registers $register_internal $register_switching $register_leakage $register_power \
  logic $logic_internal $logic_switching $logic_leakage $logic_power \
  memories $memory_internal $memory_switching $memory_leakage $memory_power \
  total $total_internal $total_switching $total_leakage $total] {
  puts $out [format "%-16s %s %s %s %s" $name [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $sum]]
}
puts $out ""
puts $out [format "instances: %d registers, %d clock gates, %d memories" [llength $registers] [llength $clock_gates] [llength $memories]]
if {[llength $register_missing]} {
  puts $out "registers' pins without activity from the file, first 20:"
  foreach name [lrange $register_missing 0 19] {
    puts $out "  $name"
  }
}
close $out

# An activity file whose names do not meet the database's leaves the
# registers at default rates, so the figure is withheld.
if {$register_share < $minimum_share} {
  file rename -force $report_file.new $report_file.failed
  fail [format "%.1f%% of the register pins have activity from %s, under %s%% (%s)" \
    $register_share $activity $minimum_share $report_file.failed]
}
if {$gate_share < $minimum_share} {
  file rename -force $report_file.new $report_file.failed
  fail [format "%.1f%% of the clock gate pins have activity from %s, under %s%% (%s)" \
    $gate_share $activity $minimum_share $report_file.failed]
}
file rename -force $report_file.new $report_file
puts "power of $stage: [string trim [milliwatts $total]] mW ($report_file)"
