# Slack between the two functional clocks

# Refuse to report without the database, the constraints, the rules and the corner's views
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/final.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/jtp_func.sdc"}]
set rules [expr {[info exists ::env(PD_RCX_RULES)] ? $::env(PD_RCX_RULES) : "build/stack/rcx_m7.rules"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : ""}]
set corner [expr {[info exists ::env(CLOCK_PAIRS_CORNER)] ? $::env(CLOCK_PAIRS_CORNER) : "SS"}]
set library_dir $platform/lib/NLDM
foreach path [list $database $sdc $rules $library_dir/fakeram_256x64.lib] {
  if {![file isfile $path]} {
    puts "clock_pairs: FAIL missing input $path"
    exit 1
  }
}

# Load one corner only, since with several loaded a clock's latency can mix them
set views {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      puts "clock_pairs: FAIL no $group $vt view for corner $corner in $library_dir"
      exit 1
    }
    lappend views [lindex $found 0]
  }
}
lappend views $library_dir/fakeram_256x64.lib
if {[info exists ::env(PD_THREADS)]} {
  set_thread_count $::env(PD_THREADS)
}
foreach view $views {
  read_liberty $view
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and pass them to the timer through SPEF
extract_parasitics -ext_model_file $rules
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : [file dirname $database]}]
file mkdir $work
set spef [file join $work clock_pairs_$corner.spef]
write_spef $spef
read_spef $spef
puts "clock_pairs: $database with $sdc at $corner, parasitics extracted with $rules"

# Report the worst path of each direction, setup and hold
set failures 0
foreach {from to} {clk aclk aclk clk} {
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "clock_pairs: FAIL no $kind path from $from to $to"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts [format "clock_pairs: %s %s to %s %s slack %.1f ps at %s" $corner $from $to $kind $slack $endpoint]
  }
}
if {$failures > 0} {
  exit 1
}
