source flow/lib/common.tcl

set view $::env(READ_BACK)
set corner $::env(READ_BACK_CORNER)
set sdc $::env(READ_BACK_SDC)
set figures $::env(READ_BACK_FIGURES)
if {$figures ni {slack worst arcs}} {
  error "read-back: figures are slack, worst or arcs, not $figures"
}
set views $::env(VIEWS_DIR)
set top [setting TOP]
set report [open $::env(READ_BACK_REPORT) w]
set failures {}

proc note {text} {
  puts $::report $text
  puts $text
}

# VIEWS
# The netlist with its parasitics at one corner, or the block's timing model
# of that corner as one cell of a wrapper
set upper [string toupper $corner]
foreach lib [setting ${upper}_LIBS] {
  read_liberty $lib
}
if {$view eq "netlist"} {
  foreach lib [setting MACRO_${upper}_LIBS] {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
  set sources "$top.v, ${top}_$corner.spef"
} elseif {$view eq "model"} {
  read_liberty $views/${top}_$corner.lib
  read_verilog tests/views/pxa_wrapper.v
  link_design pxa_wrapper
  set sources "${top}_$corner.lib in pxa_wrapper"
} else {
  error "read-back: unknown view $view"
}
set ::clock_tree_built 1
read_sdc $sdc
note "read-back $view $corner: $sources, [file tail $sdc]"

# PARASITICS
# Only the unused SRAM outputs may go without wires, since their nets have
# no load.
if {$view eq "netlist" && $figures ne "arcs"} {
  set listing [file rootname $::env(READ_BACK_REPORT)].unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set file [open $listing]
  set loaded 0
  set bare 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 1} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [lindex $line 0]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      lappend failures "no parasitics on the driver [lindex $line 0], which has loads"
    } else {
      incr bare
    }
  }
  close $file
  note [format "unannotated drivers: %d with loads, %d without" $loaded $bare]
}

# WORST SLACK
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    if {![llength $worst] || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

foreach delay {max min} check {setup hold} {
  if {$figures eq "arcs"} break
  set path_end [worst_path -path_delay $delay]
  if {![llength $path_end]} {
    lappend failures "no $check path"
    continue
  }
  note [format "%-5s worst %8.3f ns at %s" $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}

# PORTS
# Worst slack of each interface against its own clock, at the budgets of the
# block's constraints. Under the port arc constraints, with no port delay and
# no uncertainty, the slack gives the arcs instead. At an input, setup is the
# period less the setup slack, and hold is the hold slack negated. At an
# output, clock to output is the period less the setup slack, and its least
# value is the hold slack.
set interfaces {
  samples core_clk in {smp_data[*] smp_valid smp_push}
  ready core_clk in {pix_ready}
  stream core_clk out {pix_data[*] pix_valid pix_last}
  apb_in pclk in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out pclk out {apb_prdata[*] apb_pready apb_pslverr}
}
foreach {name clock direction ports} $interfaces {
  if {$figures eq "worst"} break
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach delay {max min} {
    if {$direction eq "in"} {
      set path_end [worst_path -from [get_ports $ports] -to [get_clocks $clock] -path_delay $delay]
      set port_of {startpoint}
    } else {
      set path_end [worst_path -from [get_clocks $clock] -to [get_ports $ports] -path_delay $delay]
      set port_of {endpoint}
    }
    if {![llength $path_end]} {
      lappend failures "no $delay path for $name on $clock"
      lappend found nan -
      continue
    }
    lappend found [get_property $path_end slack] [get_full_name [get_property $path_end $port_of]]
  }
  lassign $found setup setup_port hold hold_port
  if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
  if {$figures eq "slack"} {
    note [format "port %-8s %-8s setup slack %7.3f at %-16s hold slack %7.3f at %s" $name $clock \
      $setup $setup_port $hold $hold_port]
  } elseif {$direction eq "in"} {
    note [format "arc  %-8s %-8s setup %7.3f at %-16s hold %7.3f at %s" $name $clock \
      [expr {$period - $setup}] $setup_port [expr {-$hold}] $hold_port]
  } else {
    note [format "arc  %-8s %-8s clock to output %7.3f at %-16s least %7.3f at %s" $name $clock \
      [expr {$period - $setup}] $setup_port $hold $hold_port]
  }
}

# CLOCK INSERTION
# Arrival of the rising clock edge at the registers' clock pins, without the
# derates, as the neighbouring blocks balance their trees to it: all
# registers of each clock (SRAMs aside) and the registers at each interface.
if {$view eq "netlist" && $figures eq "slack"} {
  unset_timing_derate
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  proc arrivals {pins} {
    set times {}
    foreach pin $pins {
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    return $times
  }
  proc spread {name times} {
    if {![llength $times]} {
      lappend ::failures "no clock arrival for $name"
      return
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "insertion %-18s %5d registers  least %6.3f  mean %6.3f  most %6.3f" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  foreach clock {core_clk pclk} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    spread "$clock all" [arrivals $pins]
  }
  # The register to which the constraints refer each port delay
  set file [open $sdc]
  set references {}
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{(\S+)\}\]} [read $file]] {
    dict set references $clock $pin
  }
  close $file
  if {![dict size $references]} {
    lappend failures "no reference register in [file tail $sdc]"
  }
  dict for {clock pin} $references {
    note [format "reference %-8s %6.3f at %s" $clock [lindex [arrivals [get_pins $pin]] 0] $pin]
  }
  foreach {name clock direction ports} $interfaces {
    set pins {}
    if {$direction eq "in"} {
      foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pins $cell]} { lappend pins [dict get $clock_pins $cell] }
      }
    } else {
      foreach pin [get_fanin -to [get_ports $ports] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend pins $pin }
      }
    }
    spread "$clock $name" [arrivals [lsort -unique $pins]]
  }
}

# VERDICT
close $report
foreach failure $failures {
  puts "FAIL read-back: $failure"
}
if {[llength $failures]} {
  exit 1
}
