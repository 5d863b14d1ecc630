# Flow gate on the routed database
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# cell, an unconnected supply, an unrouted net, a router violation or negative slack, unless
# signoff/pending lists the sign-off check that the item belongs to.

source flow/design.tcl

set gate_db [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build_dir/routed.odb"}]
set gate_drc [expr {[info exists ::env(GATE_DRC)] ? $::env(GATE_DRC) : "$build_dir/route_drc.rpt"}]
set findings {}

proc finding {check text} {
  global findings
  lappend findings [list $check $text]
  puts "gate: $check: $text"
}

# Read the pending list
set pending_file [expr {[info exists ::env(GATE_PENDING)] ? $::env(GATE_PENDING) : "signoff/pending"}]
set pending {}
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(jtp:[a-z_]+)} $line -> key]} {
    lappend pending $key
  }
}
close $handle

# Read the routed database and the functional constraints, counting names that match nothing
foreach path [list $pending_file $gate_db $gate_drc $::env(PD_SDC) $::env(PD_RCX_RULES)] {
  if {![file exists $path]} {
    puts "gate: FAIL, $path is missing"
    exit 1
  }
}
read_db $gate_db
set ::clock_tree_built 1
set unmatched 0
if {[catch {read_sdc -echo $::env(PD_SDC)} message]} {
  finding sdc "the constraints stop: $message"
}
set_propagated_clock [all_clocks]

# Check the constraints for unconstrained endpoints and unclocked registers
set setup_report [file join $build_dir gate_check_setup.rpt]
check_setup -verbose > $setup_report
set handle [open $setup_report]
set setup_text [read $handle]
close $handle
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
    finding constrained "$count $what"
  }
}

# Check that every cell and macro is placed legally
if {[catch {check_placement} message]} {
  finding placement "check_placement: $message"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    finding macros "[$inst getName] is not placed"
  }
}

# Check that both supplies reach every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    finding grid "$net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finding grid "[$inst getName]/[$mterm getName] is unconnected"
    }
  }
}

# Check that every signal net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  finding routing "$unrouted signal nets have no wires"
}

# Count the router's violations
set handle [open $gate_drc]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  finding routing "$violations router violations"
}

# Time the routed design on extracted wires at SS
extract_parasitics -ext_model_file $::env(PD_RCX_RULES)
write_spef $build_dir/gate.spef
read_spef $build_dir/gate.spef
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "gate: setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0} {
  finding slack [format "setup slack %.1f ps" $setup_slack]
}
if {$hold_slack < 0} {
  finding slack [format "hold slack %.1f ps" $hold_slack]
}

# Hold every finding against the pending list
set failed 0
foreach item $findings {
  lassign $item check text
  if {"jtp:$check" in $pending} {
    puts "gate: listed jtp:$check, $text"
  } else {
    puts "gate: unlisted jtp:$check, $text"
    set failed 1
  }
}
if {$failed} {
  puts "gate: FAIL"
  exit 1
}
puts "gate: PASS, [llength $findings] findings, all listed in signoff/pending"
