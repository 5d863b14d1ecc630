# Flow gate

source flow/design.tcl

set gate_db [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build_dir/routed.odb"}]
set gate_drc [expr {[info exists ::env(GATE_DRC)] ? $::env(GATE_DRC) : "$build_dir/route_drc.rpt"}]
set pending_file [expr {[info exists ::env(GATE_PENDING)] ? $::env(GATE_PENDING) : "signoff/pending"}]
set stage [file rootname [file tail $gate_db]]
set findings {}

proc finding {key text} {
  global findings
  lappend findings [list $key $text ""]
  puts "gate: $key: $text"
}

proc stop {text} {
  puts "gate: FAIL, $text"
  exit 1
}

# Check the inputs
foreach path [list $pending_file $gate_db $gate_drc $::env(PD_SDC) $::env(PD_RCX_RULES)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# Read the pending list. A slack row must name one item and open with its figure in ps, as in
# "jtp:slack:output_setup/func/SS  -1.3 ps at ...", so that it covers that miss alone and only
# down to that figure. Sign-off judges the final database, so its rows (jtp:) hold at every
# stage. A miss that only an earlier stage has, and that the ECO stage repairs, is listed under
# the project's own key for that stage (routed:slack:hold/func/FF), which sign-off does not read.
set listed_checks {}
set listed_slack [dict create]
set prefixes [expr {$stage eq "final" ? "jtp" : "jtp|$stage"}]
set row_pattern "^\\s*((?:$prefixes):\\S+)\\s*(.*)\$"
set listed_name [dict create]
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
  if {![regexp $row_pattern $line -> key reason]} {
    continue
  }
  if {![regexp {^(?:jtp|[a-z]+):([a-z_]+)(?::(.*))?$} $key -> check item]} {
    stop "cannot read the pending row $key"
  }
  if {$check ne "slack"} {
    lappend listed_checks $check
    continue
  }
  if {$item eq "" || [string first * $item] >= 0} {
    stop "the pending row $key must name one slack item, as in jtp:slack:hold/func/FF"
  }
  if {![regexp {^(-?[0-9]+(?:\.[0-9]+)?) ps\M} $reason -> figure]} {
    stop "the pending row $key must open with its figure in ps, as in -1.3 ps"
  }
  if {[dict exists $listed_slack $item]} {
    stop "the pending row $key stands twice"
  }
  dict set listed_slack $item $figure
  dict set listed_name $item $key
}
close $handle
dict for {item figure} $listed_slack {
  puts "gate: listed [dict get $listed_name $item] at $figure ps"
}

# Read the database and the functional constraints
read_db $gate_db
set ::clock_tree_built 1
if {[catch {read_sdc -echo $::env(PD_SDC)} message]} {
  finding sdc "the constraints stop: $message"
}
set_propagated_clock [all_clocks]

# Check the constraints for unconstrained endpoints and unclocked registers
set setup_report [file join $build_dir gate_${stage}_check_setup.rpt]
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

# Time the design on extracted wires
extract_parasitics -ext_model_file $::env(PD_RCX_RULES)
write_spef $build_dir/gate_$stage.spef
read_spef $build_dir/gate_$stage.spef

# Take the worst slack of each item at each corner, named as sign-off names it, with the mode
# named after its constraints file (jtp_func.sdc gives func)
set mode [regsub {^jtp_(.*)\.sdc$} [file tail $::env(PD_SDC)] {\1}]
set worst [dict create]
set least(max) {}
set least(min) {}
foreach corner {SS FF} {
  foreach side {max min} {
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1] {
      switch -- [$end check_role] {
        recovery - removal {
          set kind [$end check_role]
        }
        "clock gating setup" {
          set kind gating_setup
        }
        "clock gating hold" {
          set kind gating_hold
        }
        default {
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
          if {[[$end pin] is_top_level_port]} {
            set kind output_$kind
          }
        }
      }
      set item $kind/$mode/$corner
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $item] || $slack < [lindex [dict get $worst $item] 0]} {
        set path "[get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
        dict set worst $item [list $slack $path]
      }
      if {$least($side) eq "" || $slack < $least($side)} {
        set least($side) $slack
      }
    }
  }
}

# Stop if the paths miss the timer's own worst slack, so that no miss goes unreported
foreach side {max min} {
  set overall [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {$least($side) eq "" || $overall < $least($side) - 0.05} {
    stop [format "the timer's worst %s slack is %.1f ps, but no path reaches it" $side $overall]
  }
}

# Report every item and record its misses
foreach item [lsort [dict keys $worst]] {
  lassign [dict get $worst $item] slack path
  puts [format "gate: slack %s %+.1f ps, %s" $item $slack $path]
  if {$slack < 0} {
    lappend findings [list slack:$item [format "%.1f ps, %s" $slack $path] $slack]
  }
}

# Hold every finding against the pending list. A listed slack may read up to 0.5 ps below its
# row's figure, which is rounded to 0.1 ps, and fails below that.
set tolerance 0.5
set failed 0
foreach entry $findings {
  lassign $entry key text slack
  if {[regexp {^slack:(.*)$} $key -> item]} {
    if {![dict exists $listed_slack $item]} {
      puts "gate: unlisted jtp:$key, $text"
      set failed 1
    } elseif {$slack < [dict get $listed_slack $item] - $tolerance} {
      puts "gate: worse than listed [dict get $listed_name $item], $text against [dict get $listed_slack $item] ps"
      set failed 1
    } else {
      puts "gate: listed [dict get $listed_name $item], $text against [dict get $listed_slack $item] ps"
    }
  } elseif {$key in $listed_checks} {
    puts "gate: listed jtp:$key, $text"
  } else {
    puts "gate: unlisted jtp:$key, $text"
    set failed 1
  }
}

# Name the slack rows that nothing here misses under
dict for {item figure} $listed_slack {
  if {![dict exists $worst $item]} {
    puts "gate: note, [dict get $listed_name $item] is not timed on this database"
  } elseif {[lindex [dict get $worst $item] 0] >= 0} {
    puts [format "gate: note, %s meets timing here (%+.1f ps)" [dict get $listed_name $item] [lindex [dict get $worst $item] 0]]
  }
}

if {$failed} {
  puts "gate: FAIL"
  exit 1
}
puts "gate: PASS, [llength $findings] findings, all listed in $pending_file"
