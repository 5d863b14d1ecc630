# Clock skew and port register arrivals

set port_limit_ps 30.0
set failures 0
proc fail {message} {
  incr ::failures
  puts "clock_report: FAIL $message"
}

# Refuse to report without the database, the constraints and the parasitics
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/routed.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/jtp_func.sdc"}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
set rules [expr {[info exists ::env(PD_RCX_RULES)] ? $::env(PD_RCX_RULES) : "build/stack/rcx_m7.rules"}]
set inputs [list $database $sdc]
if {$parasitics eq "extract"} {
  lappend inputs $rules
} elseif {$parasitics ne "estimate"} {
  lappend inputs $parasitics
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "clock_report: FAIL missing input $path"
    exit 1
  }
}

# Read the design with its corners
source flow/design.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_report: $database with $sdc"

# Annotate the parasitics. Estimates serve only a database that is not routed yet.
if {$parasitics eq "extract"} {
  # Pass the extraction to the timer through a SPEF file, which the extractor alone does not do
  extract_parasitics -ext_model_file $rules
  set spef [file join [file dirname $database] clock_report.spef]
  write_spef $spef
  read_spef $spef
  puts "clock_report: parasitics extracted with $rules"
} elseif {$parasitics eq "estimate"} {
  load_wire_rc
  estimate_parasitics -placement
  puts "clock_report: note parasitics estimated from placement, not extracted"
} else {
  read_spef $parasitics
  puts "clock_report: parasitics read from $parasitics"
}

# Name the corners as the timer knows them
if {[info commands sta::scenes] ne ""} {
  set corner_option -scene
  set corners [lmap scene [sta::scenes] {$scene name}]
} else {
  set corner_option -corner
  set corners [lmap corner [sta::corners] {$corner name}]
}

# Collect each clock's register clock pins. Macros and clock gates are no sinks of the tree.
set sink_clock [dict create]
foreach clock {clk aclk} {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    dict set sink_clock [get_full_name $cell] [list $clock $pin]
    incr count
  }
  puts "clock_report: $clock reaches $count registers"
  if {$count == 0} {
    fail "$clock reaches no register"
  }
}

# Find the registers on port paths, leaving out the clocks and scan_en, which is constant in
# each mode
set port_inputs [get_ports -filter "direction == input"]
set port_inputs [lsearch -all -inline -not -regexp [lmap port $port_inputs {get_full_name $port}] {^(clk|aclk|scan_en)$}]
set port_cells {}
foreach cell [get_fanout -from [get_ports $port_inputs] -endpoints_only -only_cells] {
  lappend port_cells [get_full_name $cell]
}
foreach cell [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells] {
  lappend port_cells [get_full_name $cell]
}
set port_registers {}
foreach name [lsort -unique $port_cells] {
  if {[dict exists $sink_clock $name]} {
    lappend port_registers $name
  }
}
puts "clock_report: [llength $port_registers] registers on port paths"
if {[llength $port_registers] == 0} {
  fail "no register on a port path"
}

# Take each register's latency midway between the early and late arrival of its rising edge
set latency [dict create]
set arrival [dict create]
dict for {name entry} $sink_clock {
  lassign $entry clock pin
  foreach corner $corners {
    with_output_to_variable text [list report_arrival $corner_option $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict lappend latency $clock,$corner [expr {($early + $late) / 2.0}]
      dict set arrival $name,$corner [expr {($early + $late) / 2.0}]
    }
  }
}

# Report skew and insertion delay at each corner
puts [format "clock_report: %-5s %-6s %7s %9s %9s %9s %9s" clock corner sinks min mean max skew]
foreach corner $corners {
  foreach clock {clk aclk} {
    if {![dict exists $latency $clock,$corner]} {
      fail "no arrival of $clock at corner $corner"
      continue
    }
    set values [dict get $latency $clock,$corner]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_report: %-5s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
      $minimum $mean($clock,$corner) $maximum [expr {$maximum - $minimum}]]
  }
}

# Compare the aclk tree with the clk tree
foreach corner $corners {
  if {[info exists mean(clk,$corner)] && [info exists mean(aclk,$corner)]} {
    puts [format "clock_report: corner %s, aclk mean insertion minus clk mean insertion %.1f ps" $corner \
      [expr {$mean(aclk,$corner) - $mean(clk,$corner)}]]
  }
}

# Hold every port register to the mean arrival of its clock
foreach corner $corners {
  foreach clock {clk aclk} {
    set worst($clock) 0.0
    set worst_name($clock) ""
    set earliest($clock) 0.0
    set latest($clock) 0.0
  }
  foreach name $port_registers {
    set clock [lindex [dict get $sink_clock $name] 0]
    if {![dict exists $arrival $name,$corner] || ![info exists mean($clock,$corner)]} {
      fail "no arrival at $name at corner $corner"
      continue
    }
    set offset [expr {[dict get $arrival $name,$corner] - $mean($clock,$corner)}]
    set earliest($clock) [expr {min($earliest($clock), $offset)}]
    set latest($clock) [expr {max($latest($clock), $offset)}]
    if {abs($offset) > abs($worst($clock))} {
      set worst($clock) $offset
      set worst_name($clock) $name
    }
    if {abs($offset) > $port_limit_ps} {
      incr outside($corner)
      if {$outside($corner) <= 10} {
        puts [format "clock_report: corner %s, %s %+.1f ps from the %s mean" $corner $name $offset $clock]
      }
    }
  }
  foreach clock {clk aclk} {
    puts [format "clock_report: corner %s, %s port registers from %+.1f to %+.1f ps of the mean, farthest %s" \
      $corner $clock $earliest($clock) $latest($clock) $worst_name($clock)]
  }
  if {[info exists outside($corner)]} {
    fail [format "%d port registers lie more than %.0f ps from their clock's mean arrival at corner %s" \
      $outside($corner) $port_limit_ps $corner]
  }
}

if {$failures > 0} {
  puts "clock_report: FAIL $failures faults"
  exit 1
}
puts "clock_report: PASS"
exit 0
