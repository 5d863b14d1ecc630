# Port regions

# Walk from a port through the logic to the first flip-flops, forward from an input and back
# from an output. Return the flip-flops and the logic cells on the way.
proc port_cone {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set logic {}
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
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        # Leave the clock gates to the tree builder, which moves them to their branches
        if {[$master isSequential]} {
          if {![regexp {^ICG} [$master getName]]} {
            lappend registers $inst
          }
          continue
        }
        lappend logic $inst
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
  return [list [lsort -unique $registers] [lsort -unique $logic]]
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the rows of the band between the macro rows
set band_y0 1e9
set band_y1 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set full_width [expr {[$box xMax] - [$box xMin] > ([$core xMax] - [$core xMin]) / 2}]
  if {[$box xMin] == [$core xMin] && $full_width} {
    set band_y0 [expr {min($band_y0, double([$box yMin]) / $dbu)}]
    set band_y1 [expr {max($band_y1, double([$box yMax]) / $dbu)}]
  }
}
if {$band_y1 <= $band_y0} {
  error "regions: no row spans the core"
}

# Find the taps and end caps
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells $inst
  }
}

# A region holds its cells at half its area, leaving room for sizing them up. It is as tall as
# its pins at four M4 tracks each, twice their least distance, and as wide as its cells need.
set region_fill 0.5
set pin_pitch 0.192

# Collect each region's flip-flops, and for the PHY also the logic between its ports and them,
# because the 451 ps input delay of phy_ready leaves about 220 ps inside the block
foreach {group side patterns with_logic} {
  phy east {phy_*} 1
  csi west {csi_*} 0
} {
  set registers {}
  set logic {}
  set pins 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr pins
    lassign [port_cone $bterm] cone_registers cone_logic
    lappend registers {*}$cone_registers
    if {$with_logic} {
      lappend logic {*}$cone_logic
    }
  }
  set registers [lsort -unique $registers]
  set logic [lsort -unique $logic]
  set members [concat $registers $logic]
  if {[llength $registers] == 0} {
    error "regions: the $group ports reach no flip-flop"
  }

  # Size the box from the members' area, their mean height in the first placement and the pins
  set area 0.0
  set y_sum 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set y_sum [expr {$y_sum + double([[$inst getBBox] yMin]) / $dbu}]
  }
  set rows [expr {int(ceil($pins * $pin_pitch / $row_height))}]
  set height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($area / $region_fill / $height / $site_width))}]
  set middle [expr {$row_height * round($y_sum / [llength $members] / $row_height)}]
  set y0 [expr {max($band_y0, min($band_y1 - $height, $middle - $row_height * ($rows / 2)))}]
  set y1 [expr {$y0 + $height}]

  # Widen the box by a site at a time until the taps and the members fit at the fill
  set taps {}
  foreach inst $fixed_cells {
    set box [$inst getBBox]
    if {[$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu} {
      lappend taps $box
    }
  }
  while 1 {
    set width [expr {$sites * $site_width}]
    if {$side eq "east"} {
      set x0 [expr {$core_x1 - $width}]
      set x1 $core_x1
    } else {
      set x0 $core_x0
      set x1 [expr {$core_x0 + $width}]
    }
    set fixed 0.0
    foreach box $taps {
      set overlap_x [expr {min($x1, double([$box xMax]) / $dbu) \
        - max($x0, double([$box xMin]) / $dbu)}]
      set overlap_y [expr {min($y1, double([$box yMax]) / $dbu) \
        - max($y0, double([$box yMin]) / $dbu)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set fixed [expr {$fixed + $overlap_x * $overlap_y}]
      }
    }
    if {$area + $fixed <= $region_fill * $width * $height} {
      break
    }
    incr sites
  }

  # Make the region and its group
  set region [odb::dbRegion_create $block ${group}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members_group [odb::dbGroup_create $region ${group}_ports]
  foreach inst $members {
    $members_group addInst $inst
  }

  # Move the members into the box at their own height, so that the chains and the pins are
  # made against their new places
  set x_middle [expr {round(($x0 + $x1) / 2 * $dbu)}]
  foreach inst $members {
    set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set y [expr {max($y0, min($y1 - $row_height, $y))}]
    $inst setLocation $x_middle [expr {round($y * $dbu)}]
  }

  puts [format "regions: %s %s edge, %d flip-flops and %d logic cells, %.1f um2, %d pins, %s" \
    $group $side [llength $registers] [llength $logic] $area $pins \
    [format "box %.3f to %.3f x %.3f to %.3f um (%.3f x %.3f um), fill %.1f%%" $x0 $x1 $y0 $y1 \
      $width $height [expr {100 * ($area + $fixed) / $width / $height}]]]
}
