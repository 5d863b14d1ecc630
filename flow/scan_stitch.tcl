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

# Order a domain along a serpentine of 10 um bands, south to north
proc serpentine {flops} {
  set band [expr {10 * $::dbu}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Cut the clk serpentine into chains 0 to 14 and give aclk chain 15
set clk_order [serpentine $domain(clk)]
set per_chain [expr {int(ceil([llength $clk_order] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
  set chains($chain) [lrange $clk_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
set chains(15) [serpentine $domain(aclk)]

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
