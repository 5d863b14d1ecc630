# Port registers and their distance from the pins' edge

source flow/design.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/final.odb"}]
if {![file isfile $database]} {
  puts "port_registers: FAIL missing input $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Measure an instance's distance from one edge of the die
proc edge_distance {inst side} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    west { set distance [expr {$x - [$::die xMin]}] }
    east { set distance [expr {[$::die xMax] - $x}] }
    south { set distance [expr {$y - [$::die yMin]}] }
    north { set distance [expr {[$::die yMax] - $y}] }
  }
  return [expr {$distance / $::dbu}]
}

# Write every port register to a list as well, if one is named
set listing ""
if {[info exists ::env(PORT_REGISTERS_LIST)]} {
  set listing [open $::env(PORT_REGISTERS_LIST) w]
  puts $listing "group\tedge\tdistance_um\tregister\tport\tports"
}

# Group the ports as the pins are placed
set groups {
  csi west {csi_*}
  phy east {phy_*}
  axil north {axil_* aresetn irq}
  scan south {scan_in* scan_out*}
  reset south {rst_n}
}

# Walk from a port through the logic to the first registers, forward from an input and backward
# to an output
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}
proc first_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {![[$inst getMaster] isBlock]} {
            lappend registers $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Collect the registers that each group's inputs reach and its outputs come from, with no
# register between
foreach {group side patterns} $groups {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach inst [first_registers $bterm] {
      dict lappend registers [$inst getName] $name
    }
  }
  set distances {}
  dict for {register ports} $registers {
    set inst [$block findInst $register]
    lappend distances [list [edge_distance $inst $side] $register [lindex $ports 0] [llength $ports]]
  }
  set distances [lsort -real -decreasing -index 0 $distances]
  if {$listing ne ""} {
    foreach item $distances {
      lassign $item distance register port count
      puts $listing [format "%s\t%s\t%.1f\t%s\t%s\t%d" $group $side $distance $register $port $count]
    }
  }
  set values [lmap item $distances { lindex $item 0 }]
  if {[llength $values] == 0} {
    puts "port_registers: FAIL group $group reaches no register"
    continue
  }
  puts [format "port_registers: %-5s %-5s edge, %4d registers, distance from the edge %.1f um mean, %.1f um most" \
    $group $side [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0]]
  foreach item [lrange $distances 0 4] {
    lassign $item distance register port count
    puts [format "port_registers:   %7.1f um  %s (from %s%s)" $distance $register $port \
      [expr {$count > 1 ? " and [expr {$count - 1}] more" : ""}]]
  }
}
if {$listing ne ""} {
  close $listing
}
