source flow/pxa/setup.tcl

# TIMING OF THE ROUTED LAYOUT
# The last stage's extraction at both RC corners, under the constraints
# alone, as sign-off times it
read_parasitics [stage_file final/[setting TOP].slow.spef] [stage_file final/[setting TOP].fast.spef]
read_constraints
report_stage 6_eco
append_route_checks 6_eco

# ENDPOINT SLACKS
# The worst endpoints of each scene, for the slack table against sign-off's.
# An endpoint can end paths of several groups, so each keeps its worst.
set endpoint_count 200
set table [open [stage_file reports/6_eco.endpoints.tsv] w]
puts $table "endpoint\tmode\tcorner\tcheck\tslack"
foreach scene [scene_names] {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  set corner [string map {shift_ {}} $scene]
  foreach {delay check} {max setup min hold} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $endpoint_count -sort_by_slack] {
      set endpoint [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
    foreach {endpoint slack} [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $endpoint_count - 1}]] {
      puts $table [format "%s\t%s\t%s\t%s\t%.4f" $endpoint $mode $corner $check $slack]
    }
  }
}
close $table

# SCAN ENABLE
# The latest arrival of scan_en at a scan flip-flop or clock gate in shift
# mode at the slow corner, and the earliest at the fast one, for the
# integration notes
set file [open [stage_file reports/6_eco.scan_enable] w]
foreach {scene delay} {shift_slow max shift_fast min} {
  with_output_to_variable text [list report_checks -from [get_ports scan_en] -scenes $scene \
    -path_delay $delay -digits 3 -group_path_count 1]
  puts $file $text
}
close $file
