# Clock insertion delay and skew

set failures 0
proc fail {message} {
  incr ::failures
  puts "clock_report: FAIL $message"
}

# Refuse to report without the database, the constraints, the parasitics and every corner's views
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/final.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/jtp_func.sdc"}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
set rules [expr {[info exists ::env(PD_RCX_RULES)] ? $::env(PD_RCX_RULES) : "build/stack/rcx_m7.rules"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : ""}]
set library_dir $platform/lib/NLDM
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

# Gather the cell views of the three timing corners
set corners {SS TT FF}
foreach corner $corners {
  set views($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # Take the kit's first release where a later one stands beside it
      set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        puts "clock_report: FAIL missing input, no $group $vt view for corner $corner in $library_dir"
        exit 1
      }
      lappend views($corner) [lindex $found 0]
    }
  }
  if {![file isfile $library_dir/fakeram_256x64.lib]} {
    puts "clock_report: FAIL missing input $library_dir/fakeram_256x64.lib"
    exit 1
  }
  lappend views($corner) $library_dir/fakeram_256x64.lib
}

# Read the design at SS, TT and FF
if {[info exists ::env(PD_THREADS)]} {
  set_thread_count $::env(PD_THREADS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach view $views($corner) {
    read_liberty -corner $corner $view
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_report: $database with $sdc at corners $corners"

# Annotate the parasitics. Estimates serve only a database that is not routed yet.
if {$parasitics eq "extract"} {
  # Pass the extraction to the timer through a SPEF file, which the extractor alone does not do
  extract_parasitics -ext_model_file $rules
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : [file dirname $database]}]
  file mkdir $work
  set spef [file join $work clock_report.spef]
  write_spef $spef
  read_spef $spef
  puts "clock_report: parasitics extracted with $rules"
} elseif {$parasitics eq "estimate"} {
  source flow/wire_rc.tcl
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
  set timer_corners [lmap scene [sta::scenes] {$scene name}]
} else {
  set corner_option -corner
  set timer_corners [lmap corner [sta::corners] {$corner name}]
}
foreach corner $corners {
  if {[lsearch -exact $timer_corners $corner] < 0} {
    fail "the timer has no corner $corner"
  }
}

# Collect each clock's register clock pins. Macros and clock gates are no sinks of the tree.
# Macros are found by their block master, because the SRAM's Liberty does not mark it as a macro.
set block [ord::get_db_block]
set sinks [dict create]
foreach clock {clk aclk} {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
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
    dict lappend sinks $clock [list [get_full_name $cell] $pin]
    incr count
  }
  puts "clock_report: $clock reaches $count registers"
  if {$count == 0} {
    fail "$clock reaches no register"
  }
}

# Take each register's latency midway between the early and late arrival of its rising edge
set latency [dict create]
foreach corner $corners {
  puts "clock_report: arrivals at $corner"
  dict for {clock entries} $sinks {
    foreach entry $entries {
      lassign $entry name pin
      with_output_to_variable text [list report_arrival $corner_option $corner -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict lappend latency $clock,$corner [list [expr {($early + $late) / 2.0}] $name]
      }
    }
  }
}

# Tabulate insertion delay and skew
puts [format "clock_report: %-5s %-6s %7s %9s %9s %9s %9s" clock corner sinks min mean max skew]
foreach corner $corners {
  foreach clock {clk aclk} {
    if {![dict exists $latency $clock,$corner]} {
      continue
    }
    set sorted [lsort -real -index 0 [dict get $latency $clock,$corner]]
    lassign [lindex $sorted 0] minimum($clock,$corner) earliest($clock,$corner)
    lassign [lindex $sorted end] maximum($clock,$corner) latest($clock,$corner)
    set total 0.0
    foreach item $sorted {
      set total [expr {$total + [lindex $item 0]}]
    }
    set mean($clock,$corner) [expr {$total / [llength $sorted]}]
    set skew($clock,$corner) [expr {$maximum($clock,$corner) - $minimum($clock,$corner)}]
    puts [format "clock_report: %-5s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $sorted] \
      $minimum($clock,$corner) $mean($clock,$corner) $maximum($clock,$corner) $skew($clock,$corner)]
  }
}

# Hold each clock's latest register and its skew to the integration limits
set latency_limit 420.0
set skew_limit 69.4
foreach corner $corners {
  foreach clock {clk aclk} {
    if {![info exists mean($clock,$corner)]} {
      fail "no arrival of $clock at corner $corner"
      continue
    }
    if {$maximum($clock,$corner) > $latency_limit} {
      fail [format "%s insertion delay %.1f ps at %s over %.1f ps, latest %s" $clock \
        $maximum($clock,$corner) $corner $latency_limit $latest($clock,$corner)]
    }
    if {$skew($clock,$corner) > $skew_limit} {
      fail [format "%s skew %.1f ps at %s over %.1f ps, from %s to %s" $clock $skew($clock,$corner) \
        $corner $skew_limit $earliest($clock,$corner) $latest($clock,$corner)]
    }
  }
}

# Hold the aclk tree to the clk tree, by the hold margin of a direct crossing at each corner
array set offset_limit {SS 34.6 TT 19.8 FF 14.8}
foreach corner $corners {
  if {![info exists mean(clk,$corner)] || ![info exists mean(aclk,$corner)]} {
    continue
  }
  set offset [expr {$mean(aclk,$corner) - $mean(clk,$corner)}]
  puts [format "clock_report: %s, aclk mean less clk mean %+.1f ps, limit %.1f ps" $corner $offset \
    $offset_limit($corner)]
  if {abs($offset) > $offset_limit($corner)} {
    fail [format "aclk mean less clk mean %+.1f ps at %s, beyond %.1f ps" $offset $corner $offset_limit($corner)]
  }
}

if {$failures > 0} {
  puts "clock_report: FAIL $failures faults"
  exit 1
}
puts "clock_report: PASS"
exit 0
