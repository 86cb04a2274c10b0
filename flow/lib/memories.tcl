# SRAM READ REGISTERS
# The SRAMs' clock-to-output leaves about 2 ns of the core period, so each
# register that captures a read bit is moved next to its output pin and held
# there while the placement settles around it.
proc read_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[read_registers $output [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hold_read_registers {} {
  set block [ord::get_db_block]
  set offset [dbu [expr {[setting MACRO_HALO] + 2}]]
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set facing_up [expr {[$inst getOrient] eq "MX"}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [pin_center $iterm] x y
      set y [expr {$facing_up ? [$box yMax] + $offset : [$box yMin] - $offset}]
      foreach register [lsort -unique [read_registers $iterm 2]] {
        if {[$register getPlacementStatus] eq "FIRM"} continue
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend held $register
      }
    }
  }
  puts "memories: [llength $held] read registers held at their SRAM pins"
  return $held
}

proc release_read_registers {held} {
  foreach register $held {
    $register setPlacementStatus PLACED
  }
}
