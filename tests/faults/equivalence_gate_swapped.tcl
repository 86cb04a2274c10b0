# deliberate test bug: one AND gate in front of a register's data input becomes an OR gate, for the equivalence check
set or_gate [[ord::get_db] findMaster sg13g2_or2_1]
set swapped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_and2_1"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
      set swapped $inst
      break
    }
  }
  if {$swapped ne ""} break
}
if {$swapped eq ""} { error "fault: no AND gate in front of a register" }
$swapped swapMaster $or_gate
puts "fault: [$swapped getName] is now sg13g2_or2_1"
