# Threshold recovery: swap SLVT logic cells on paths with slack to spare for their LVT twins
#
# The repairs of the placement, tree and route stages raise the SLVT share of the instances
# above what synthesis left. The specification allows at most 28 %. An LVT twin has the same
# footprint and pins, so a swap needs no new routing. Cells are taken by the setup slack at
# their outputs, the largest first, and only where it is at least min_slack; registers, clock
# gates and clock tree cells keep their threshold. The share is brought to target_pct, and
# the proc fails if that needs a cell with less slack than min_slack.

# Count the logic instances (no fill, decap or tap cells) and the SLVT ones among them
proc threshold_counts {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc recover_threshold {target_pct min_slack} {
  lassign [threshold_counts] total slvt
  set needed [expr {$slvt - int(floor($target_pct / 100.0 * $total))}]
  puts [format "vt: %d of %d instances SLVT (%.1f%%), %d to swap for %.1f%%" \
    $slvt $total [expr {100.0 * $slvt / $total}] [expr {max($needed, 0)}] $target_pct]
  if {$needed <= 0} {
    return 0
  }
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL|SDF|DFF|ICG)} $master]} {
      continue
    }
    set name [get_property $cell full_name]
    if {[regexp {^(clkbuf|clkload|sram_clock|aclk_delay)} $name]} {
      continue
    }
    set twin [regsub {_SL$} $master _L]
    if {[get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst >= $min_slack} {
      lappend candidates [list $name $twin $worst]
    }
  }
  if {[llength $candidates] < $needed} {
    error "vt: only [llength $candidates] SLVT cells have $min_slack ps of slack, $needed needed"
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {$swapped >= $needed} {
      break
    }
    lassign $candidate name twin slack
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr swapped
  }
  lassign [threshold_counts] total slvt
  puts [format "vt: swapped %d cells with at least %.0f ps of slack for LVT, SLVT now %.1f%%" \
    $swapped $min_slack [expr {100.0 * $slvt / $total}]]
  return $swapped
}
