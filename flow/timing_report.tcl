# Timing by unit

# Find the worst setup slack of each unit from its endpoints
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint "./"] 0]
  if {[regexp {^(clockgate|clkbuf|hold|rebuffer|split)} $unit]} {
    set unit "(clock gates and buffers)"
  } elseif {![regexp {[./]} $endpoint]} {
    set unit "(output ports)"
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
set report [open $timing_report w]
puts $report "Worst setup slack by unit"
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
  puts $report [format "  %-32s %8.1f ps" $unit $slack]
}
close $report

# Report the phy_ready path and the scaler's power accumulator
report_checks -path_delay max -from [get_ports phy_ready] -digits 1 -fields {fanout cap slew} >> $timing_report
report_checks -path_delay max -to [get_pins -hierarchical u_scaler.point_sum*/D] -digits 1 \
  -fields {fanout cap slew} >> $timing_report
