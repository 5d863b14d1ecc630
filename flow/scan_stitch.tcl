# Scan chains by location

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on a pin, making one if the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Sort the flip-flops by clock
set domain(clk) {}
set domain(aclk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk aclk}} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  set location [$inst getLocation]
  lappend domain($clock) [list $inst [lindex $location 0] [lindex $location 1]]
}

# Give each flip-flop its distance, angle and arc from the middle of the south edge, where the
# scan pins are
set core [$block getCoreArea]
set origin_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set origin_y [expr {double([$core yMin])}]
proc polar {flops} {
  set result {}
  foreach flop $flops {
    lassign $flop inst x y
    set radius [expr {hypot($x - $::origin_x, $y - $::origin_y)}]
    set angle [expr {atan2($y - $::origin_y, $x - $::origin_x)}]
    lappend result [list $inst $radius $angle [expr {$angle * $radius}]]
  }
  return $result
}

# Order flip-flops in bands of 5 um of distance, alternating the direction along each band
proc sweep {flops outward} {
  set band [expr {5 * $::dbu}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst radius angle arc
    set row [expr {int($radius / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 == 0 ? $arc : -$arc}]]
  }
  set sorted [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  if {!$outward} {
    set sorted [lreverse $sorted]
  }
  return [lmap item $sorted { lindex $item 0 }]
}

# Run a chain out from the south edge on one side of its sector and back on the other, so that
# its first and last flip-flops sit next to scan_in and scan_out
proc loop_chain {flops} {
  set sorted [lsort -real -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set out [sweep [lrange $sorted 0 [expr {$half - 1}]] 1]
  set back [sweep [lrange $sorted $half end] 0]
  return [concat $out $back]
}

# Cut the clk flip-flops into 15 sectors of equal count, and loop the aclk flip-flops as chain 15
set clk_sorted [lsort -real -index 2 [polar $domain(clk)]]
set per_chain [expr {int(ceil([llength $clk_sorted] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
  set chains($chain) [loop_chain [lrange $clk_sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
set chains(15) [loop_chain [polar $domain(aclk)]]

# Connect each chain from scan_in to scan_out, dropping the tie that held the output
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $chains($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [pin_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
  }
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "scan: chain $chain holds [llength $chains($chain)] flip-flops"
}
