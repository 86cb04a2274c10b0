# deliberate test bug: the first flop of chain 3 takes its scan input from chain 4's port, for the scan shift check
proc first_scan_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan input behind $port"
}

set victim [first_scan_input "scan_in\[3\]"]
set donor [first_scan_input "scan_in\[4\]"]
set net [$donor getNet]
$victim disconnect
$victim connect $net
puts "fault: [[$victim getInst] getName]/SCD now on [$net getName]"
