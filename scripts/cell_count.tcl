# Placed cell count

set planned 84000
set tolerance_pct 10.0

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/routed.odb"}]
if {![file isfile $database]} {
  puts "cell_count: FAIL missing input $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "cell_count: [$block getName] from $database"

# Sort the instances. Taps, fillers and decaps carry no logic and are left out.
set macros 0
set physical 0
set unplaced 0
array set groups {sequential 0 clock_gate 0 buffer 0 logic 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    incr groups(sequential)
  } elseif {[regexp {^ICG} $name]} {
    incr groups(clock_gate)
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    incr groups(buffer)
  } else {
    incr groups(logic)
  }
}
set cells [expr {$groups(sequential) + $groups(clock_gate) + $groups(buffer) + $groups(logic)}]

# Report the groups
foreach group {sequential clock_gate buffer logic} {
  puts [format "cell_count: %-10s %7d" $group $groups($group)]
}
puts [format "cell_count: %-10s %7d" cells $cells]
puts "cell_count: $macros macros and $physical tap, filler and decap cells not counted"

# Hold the count to the planned size
set low [expr {$planned * (1.0 - $tolerance_pct / 100.0)}]
set high [expr {$planned * (1.0 + $tolerance_pct / 100.0)}]
set deviation [expr {100.0 * ($cells - $planned) / $planned}]
puts [format "cell_count: %d cells, %+.1f%% against %d (allowed %.0f to %.0f)" $cells $deviation $planned $low $high]
set failed 0
if {$unplaced > 0} {
  puts "cell_count: FAIL $unplaced cells are not placed"
  set failed 1
}
if {$cells < $low || $cells > $high} {
  puts "cell_count: FAIL the count lies outside $tolerance_pct% of $planned"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "cell_count: PASS"
exit 0
