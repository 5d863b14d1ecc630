# Wire length by layer

set database $::env(LAYER_DB)
set report_file $::env(LAYER_REPORT)
set sdc [expr {[info exists ::env(PD_SDC)] ? $::env(PD_SDC) : "constraints/jtp_func.sdc"}]
set rules [expr {[info exists ::env(PD_RCX_RULES)] ? $::env(PD_RCX_RULES) : "build/stack/rcx_m7.rules"}]
set layers {M2 M3 M4 M5 M6 M7}

# Refuse to report without the database, the constraints and the extraction rules
foreach path [list $database $sdc $rules] {
  if {![file isfile $path]} {
    puts "layer_report: missing input $path"
    exit 1
  }
}
file mkdir [file dirname $report_file]

# Read the design with its corners
source flow/design.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "layer_report: $database with $sdc"

# Pass the extraction to the timer through a SPEF file beside the report
extract_parasitics -ext_model_file $rules
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef
puts "layer_report: parasitics extracted with $rules"

# Take the window as 5% of the core clock period above the worst setup slack
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]
set worst [worst_slack -max]
set limit [expr {$worst + $window}]
puts [format "layer_report: worst setup slack %.1f ps, window %.1f ps, nets up to %.1f ps" $worst $window $limit]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the output pin that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Mark the read bus of every buffer: the outputs of its read registers and the repeaters after them
set bus_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_buffer_\d+\.read_data\\?\[\d+\\?\]} [$inst getName]]} {
    lappend bus_nets [[$inst findITerm QN] getNet]
  }
}
set bus_registers [llength $bus_nets]
if {$bus_registers == 0} {
  puts "layer_report: no buffer read register found"
  exit 1
}
for {set index 0} {$index < [llength $bus_nets]} {incr index} {
  set net [lindex $bus_nets $index]
  set bus([$net getId]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL" && ![info exists bus([$next getId])]} {
      lappend bus_nets $next
    }
  }
}
puts "layer_report: read buses hold [llength $bus_nets] nets from $bus_registers registers"

# Sum the routed length of every signal net by layer, and of the critical, bus and macro output
# nets apart
set groups_all {all critical bus macro}
foreach group $groups_all {
  set count($group) 0
  foreach layer $layers {
    set length($group,$layer) 0.0
  }
}
set unrouted {}
foreach group {bus macro} {
  set critical_count($group) 0
  set worst_slack($group) INF
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pin [sta::db_to_sta_pin $driver]
  if {[sta::is_clock $pin]} {
    continue
  }
  set groups {all}
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack <= $limit} {
    lappend groups critical
  }
  if {[info exists bus([$net getId])]} {
    lappend groups bus
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    lappend groups macro
  }

  # Keep the worst slack of the bus and macro output nets
  foreach group [lsearch -all -inline -regexp $groups {^(bus|macro)$}] {
    if {"critical" in $groups} {
      incr critical_count($group)
    }
    if {$slack ne "INF" && ($worst_slack($group) eq "INF" || $slack < $worst_slack($group))} {
      set worst_slack($group) $slack
    }
  }

  foreach group $groups {
    incr count($group)
  }

  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set micron [expr {double([$shape getLength]) / $dbu}]
    foreach group $groups {
      set length($group,$layer) [expr {$length($group,$layer) + $micron}]
    }
  }
}
puts "layer_report: $count(all) signal nets, $count(critical) critical, $count(bus) on the read buses,\
  $count(macro) from macro outputs"

# Refuse a report that has nothing to compare
if {[llength $unrouted] > 0} {
  puts "layer_report: [llength $unrouted] signal nets have no wire, first [lrange $unrouted 0 4]"
  exit 1
}
foreach group $groups_all {
  set total($group) 0.0
  foreach layer $layers {
    set total($group) [expr {$total($group) + $length($group,$layer)}]
  }
  if {$total($group) <= 0.0} {
    puts "layer_report: no routed length in the $group nets"
    exit 1
  }
}

# Write each layer's share of each group and the critical share less the share of all nets
set report [open $report_file w]
puts $report [format "database %s" $database]
puts $report [format "worst setup slack %.1f ps, window %.1f ps (5%% of %.3f ps)" $worst $window $period]
puts $report [format "nets: %d signal, %d critical" $count(all) $count(critical)]
foreach {group name} {bus "read bus" macro "macro output"} {
  puts $report [format "%s nets: %d, %d critical, worst slack %.1f ps" $name $count($group) \
    $critical_count($group) $worst_slack($group)]
}
puts $report [format "%-5s %10s %6s %10s %6s %7s %8s %6s %8s %6s" layer "all um" "all" "crit um" \
  "crit" "diff" "bus um" "bus" "macro um" "macro"]
foreach layer $layers {
  set share_all [expr {100.0 * $length(all,$layer) / $total(all)}]
  set share_critical [expr {100.0 * $length(critical,$layer) / $total(critical)}]
  set share_bus [expr {100.0 * $length(bus,$layer) / $total(bus)}]
  set share_macro [expr {100.0 * $length(macro,$layer) / $total(macro)}]
  puts $report [format "%-5s %10.0f %5.1f%% %10.0f %5.1f%% %+6.1f%% %8.0f %5.1f%% %8.0f %5.1f%%" $layer \
    $length(all,$layer) $share_all $length(critical,$layer) $share_critical \
    [expr {$share_critical - $share_all}] $length(bus,$layer) $share_bus $length(macro,$layer) $share_macro]
}
puts $report [format "%-5s %10.0f %6s %10.0f %6s %7s %8.0f %6s %8.0f" total $total(all) "" $total(critical) "" "" \
  $total(bus) "" $total(macro)]
close $report
puts "layer_report: wrote $report_file"
