# Track use on M4 to M7

read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $::env(TRACK_REPORT) w]
puts "track_report: $::env(TRACK_DB), [llength [$block getNets]] nets"

# Collect the macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Return the length of a run along one axis that lies over macros
proc over_macros {vertical across from to} {
  set covered 0
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {$vertical} {
      if {$across < $x0 || $across > $x1} {
        continue
      }
      set covered [expr {$covered + max(0, min($to, $y1) - max($from, $y0))}]
    } elseif {$across >= $y0 && $across <= $y1} {
      set covered [expr {$covered + max(0, min($to, $x1) - max($from, $x0))}]
    }
  }
  return $covered
}

# Count the tracks of a layer whose centre lies in a range
proc tracks_in {grid from to} {
  set first [lsearch -sorted -integer -bisect $grid [expr {$from - 1}]]
  set last [lsearch -sorted -integer -bisect $grid $to]
  return [expr {$last - $first}]
}

# Sum the signal wire length of each layer, over the logic and over the macros
foreach layer {M4 M5 M6 M7} {
  set signal($layer) 0
  set signal_over_macros($layer) 0
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![info exists signal($layer)]} {
      continue
    }
    set length [$shape getLength]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set inside 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      set signal_over_macros($layer) [expr {$signal_over_macros($layer) + $length}]
    } else {
      set signal($layer) [expr {$signal($layer) + $length}]
    }
  }
}

puts "track_report: signal wires summed, [llength $macros] macros"
puts $report "database $::env(TRACK_DB)"
puts $report [format "%-5s %-10s %7s %12s %12s %12s %12s" layer direction tracks \
  "grid logic" "grid macros" "signal logic" "signal macro"]
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set track_grid [$block findTrackGrid $layer]
  set grid [lsort -integer -unique [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]]
  set span [expr {$vertical ? [$core dy] : [$core dx]}]
  set start [expr {$vertical ? [$core yMin] : [$core xMin]}]

  # Add up the track length over the logic and over the macros
  set capacity_macros 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$vertical} {
      set capacity_macros [expr {$capacity_macros + [tracks_in $grid $x0 $x1] * ($y1 - $y0)}]
    } else {
      set capacity_macros [expr {$capacity_macros + [tracks_in $grid $y0 $y1] * ($x1 - $x0)}]
    }
  }
  set capacity_logic [expr {[llength $grid] * $span - $capacity_macros}]

  # Charge each supply shape with the tracks it covers and those its spacing closes
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid_logic 0
  set grid_macros 0
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          set blocked [tracks_in $grid [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
          set across [expr {([$box xMin] + [$box xMax]) / 2}]
          set from [$box yMin]
          set to [$box yMax]
        } else {
          set blocked [tracks_in $grid [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
          set across [expr {([$box yMin] + [$box yMax]) / 2}]
          set from [$box xMin]
          set to [$box xMax]
        }
        set covered [over_macros $vertical $across $from $to]
        set grid_macros [expr {$grid_macros + $blocked * $covered}]
        set grid_logic [expr {$grid_logic + $blocked * ($to - $from - $covered)}]
      }
    }
  }

  # Express each as a share of the track length
  set percent {}
  foreach {used capacity} [list $grid_logic $capacity_logic $grid_macros $capacity_macros \
      $signal($layer_name) $capacity_logic $signal_over_macros($layer_name) $capacity_macros] {
    lappend percent [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
  }
  puts $report [format "%-5s %-10s %7d %11.1f%% %11.1f%% %11.1f%% %11.1f%%" $layer_name \
    [string tolower [$layer getDirection]] [llength $grid] {*}$percent]
}
close $report
puts "track_report: wrote $::env(TRACK_REPORT)"
