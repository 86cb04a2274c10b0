source flow/lib/common.tcl

set view [setting VIEW]
set views [setting VIEWS_DIR]
set top [setting TOP]

# LAYOUT
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}

# LIBRARIES
# A timing model is written with its own corner alone. With both corners in
# one session the fast model of run 039 took the slow corner's minimum period
# (7.43 ns for 3.09 ns).
switch -- $view {
  model {
    set corner [setting VIEW_CORNER]
    foreach lib [concat [setting [string toupper $corner]_LIBS] [setting MACRO_[string toupper $corner]_LIBS]] {
      read_liberty $lib
    }
  }
  constraints {
    define_corners slow fast
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_SLOW_LIBS]] {
      read_liberty -corner slow $lib
    }
    foreach lib [concat [setting FAST_LIBS] [setting MACRO_FAST_LIBS]] {
      read_liberty -corner fast $lib
    }
  }
}
read_db [setting VIEWS_DB]

# ABSTRACT
# Metal1 to Metal5 are closed over the whole block. TopMetal1 holds only the
# supply straps, which are also the supply pins, so the straps leave the
# session before the abstract is written and TopMetal1 keeps nothing but the
# pins, where the chip's grid lands from TopMetal2.
if {$view eq "abstract"} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer eq $top_metal} { lappend straps $box }
      }
    }
  }
  foreach box $straps {
    odb::dbSBox_destroy $box
  }
  puts "abstract: [llength $straps] TopMetal1 strap shapes left out"
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# CONSTRAINTS
# Each mode as the timer resolves it on the extracted layout at both corners,
# port delays referred to the register nearest the mean clock arrival.
if {$view eq "constraints"} {
  set mode [setting VIEW_MODE]
  read_spef -corner slow $views/${top}_slow.spef
  read_spef -corner fast $views/${top}_fast.spef
  set ::clock_tree_built 1
  read_sdc constraints/pxa_$mode.sdc
  write_sdc [setting VIEWS_WORK]/${top}_$mode.sdc

  # The timer names the slow library in every driving cell, which a session
  # with the fast corner alone cannot read, so the library is left to the
  # reader.
  set file [open [setting VIEWS_WORK]/${top}_$mode.sdc]
  set lines [split [read -nonewline $file] \n]
  close $file
  set file [open $views/${top}_$mode.sdc w]
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $file $line
  }
  close $file
}

# TIMING MODEL
# The constraints' derates go into the model's checks, and its delay arcs are
# written without them, so the chip's own derates apply to those arcs once.
# The clock ports keep their driving cell, because the model takes the clock
# slew as a table index: run 039's slow model came out the same without it.
if {$view eq "model"} {
  read_spef $views/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/pxa_func.sdc
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}
