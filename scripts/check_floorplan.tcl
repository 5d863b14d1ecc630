# Floorplan and scan check

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: pass $message"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
puts "check_floorplan: [$block getName] from $::env(CHECK_DB)"

# Sort the instances
set macros {}
set logic {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {WELLTAP|ENDCAP|SPACER} [$master getType]]} {
    lappend logic $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set stage [expr {$placed == 0 ? "floorplan" : "placed"}]
puts "check_floorplan: [llength $macros] macros, [llength $logic] cells, stage $stage"

# Check the outline and the starting utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [concat $macros $logic] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "outline aspect %.3f, not 1.6" $aspect]
} else {
  pass [format "outline %.3f x %.3f um, aspect %.3f" [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] $aspect]
}
if {$stage eq "floorplan"} {
  if {abs($utilization - 58.0) > 0.5} {
    fail [format "utilization %.2f%% at floorplan, not 58%%" $utilization]
  } else {
    pass [format "utilization %.2f%% at floorplan" $utilization]
  }
} else {
  puts [format "check_floorplan: note utilization %.2f%% after placement" $utilization]
}

# Check the macro rows, orientation and track alignment
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_y [$m4_grid getGridY]
set macro_x [dict create]
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, not 24"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orientation [$inst getOrient]
  if {![regexp {u_buffer_(\d+)\W.*h(\d)_m(\d)\W} $name -> buffer half slice]} {
    fail "macro $name has no buffer, half and slice in its name"
    continue
  }
  dict set macro_x $half $slice $buffer [expr {($x0 + $x1) / 2}]
  if {$x0 < $core_x0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y0 < $core_y0 - 1e-3 || $y1 > $core_y1 + 1e-3} {
    fail "macro $name lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$half == 0} {
    if {abs($y1 - $core_y1) > 1e-3 || $orientation ni {R0 MY}} {
      fail "macro $name is not flush with the north edge in R0 or MY ($orientation, top $y1)"
    }
  } elseif {abs($y0 - $core_y0) > 0.05 || $orientation ni {MX R180}} {
    fail "macro $name is not flush with the south edge in MX or R180 ($orientation, bottom $y0)"
  }

  # Every signal pin must sit on an M4 track, and all on one edge
  set off_track 0
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $m4_y $centre] < 0} {
      incr off_track
    }
    set side [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax]) ? "west" : "east"}]
    if {$side ni $pin_edges} {
      lappend pin_edges $side
    }
  }
  if {$off_track > 0} {
    fail "macro $name has $off_track pins off the M4 tracks"
  }
  if {[llength $pin_edges] != 1} {
    fail "macro $name has pins on edges $pin_edges"
  }
  dict set pin_edge $name [lindex $pin_edges 0]
}

# Check that each slice stands at one x in both rows
foreach slice {0 1 2 3} {
  foreach buffer {0 1 2} {
    if {![dict exists $macro_x 0 $slice $buffer] || ![dict exists $macro_x 1 $slice $buffer]} {
      fail "buffer $buffer slice $slice lacks a macro in one row"
      continue
    }
    set shift [expr {abs([dict get $macro_x 0 $slice $buffer] - [dict get $macro_x 1 $slice $buffer])}]
    if {$shift > 1.0} {
      fail [format "buffer %d slice %d stands %.2f um apart in the two rows" $buffer $slice $shift]
    }
  }
}

# Find the channel that each pin edge faces
set channels {}
foreach inst $macros {
  if {![dict exists $pin_edge [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set facing_east [expr {[dict get $pin_edge [$inst getName]] eq "east"}]
  set edge [expr {$facing_east ? [um [$box xMax]] : [um [$box xMin]]}]
  set nearest ""
  set distance 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
      continue
    }
    set gap [expr {$facing_east ? [um [$other_box xMin]] - $edge : $edge - [um [$other_box xMax]]}]
    if {$gap >= -1e-3 && $gap < $distance} {
      set distance $gap
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    fail "macro [$inst getName] faces the core edge with its pins"
    continue
  }
  set other_edge [dict get $pin_edge [$nearest getName]]
  if {($facing_east && $other_edge ne "west") || (!$facing_east && $other_edge ne "east")} {
    fail "macro [$inst getName] faces the back of [$nearest getName]"
  }
  if {$facing_east} {
    lappend channels [list $edge [um [$box yMin]] [expr {$edge + $distance}] [um [$box yMax]] $distance]
  }
}
puts "check_floorplan: [llength $channels] pin channels"

# Keep rows out of the macros and out of channels under 14 um
proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
set row_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [um [$box xMin]]
  set ry0 [um [$box yMin]]
  set rx1 [um [$box xMax]]
  set ry1 [um [$box yMax]]
  if {$rx1 - $rx0 < 14.0} {
    fail [format "row [$row getName] is %.2f um wide, under the 14 um that taps need" [expr {$rx1 - $rx0}]]
    incr row_faults
  }
  foreach inst $macros {
    set mbox [$inst getBBox]
    if {[overlaps $rx0 $ry0 $rx1 $ry1 [um [$mbox xMin]] [um [$mbox yMin]] [um [$mbox xMax]] [um [$mbox yMax]]]} {
      fail "row [$row getName] runs under macro [$inst getName]"
      incr row_faults
    }
  }
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1 width
    if {$width < 14.0 && [overlaps $rx0 $ry0 $rx1 $ry1 $cx0 $cy0 $cx1 $cy1]} {
      fail "row [$row getName] enters a channel of [format %.2f $width] um"
      incr row_faults
    }
  }
}
if {$row_faults == 0} {
  pass "rows keep out of macros and narrow channels, and are 14 um wide or more"
}

# Keep placed cells out of the macros and channels
if {$stage eq "placed"} {
  set intruders 0
  foreach inst $logic {
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1 width
      if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cx0 $cy0 $cx1 $cy1]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells stand in macro channels"
  } else {
    pass "no cell stands in a macro channel"
  }
}

# Check the pin sides and layers
set side_rules {
  {^csi_} west
  {^phy_} east
  {^(axil_|aclk$|aresetn$|irq$)} north
  {^(clk$|rst_n$|scan_)} south
}
set pin_faults 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_rules {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "port $name is on $layer"
        incr pin_faults
      }
      set side ""
      if {[$shape xMin] <= [$die xMin]} {
        set side west
      } elseif {[$shape xMax] >= [$die xMax]} {
        set side east
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
      } elseif {[$shape yMax] >= [$die yMax]} {
        set side north
      }
      if {$side ne $wanted} {
        fail "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $wanted"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "$signal_ports ports on their edges and on M2 to M7"
}

# Follow a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net forward through buffers and inverters to its other loads
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [concat $found [loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Check the test enables of scan flip-flops and clock gates
set flops {}
set enable_faults 0
set gates 0
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    lappend flops $inst
  } elseif {[regexp {^ICG} $master]} {
    incr gates
  } else {
    continue
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "$master [$inst getName] has a test enable that is not scan_en"
    incr enable_faults
  }
}
if {$enable_faults == 0} {
  pass "[llength $flops] scan flip-flops and $gates clock gates take scan_en"
}

# Walk the chains
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  if {$stage eq "placed"} {
    fail "no scan chain is stitched"
  } else {
    puts "check_floorplan: note scan chains are not stitched yet"
  }
} else {
  set on_chain [dict create]
  set chain_faults 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain < 15 ? "clk" : "aclk"}]
    set length 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set next {}
      foreach load [loads $net] {
        lassign $load kind object
        if {$kind eq "port" ? [string match "scan_out*" [$object getName]] : [[$object getMTerm] getName] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        set names {}
        foreach item $next {
          lappend names [[lindex $item 1] getName]
        }
        fail "chain $chain branches or stops after $length flip-flops at [$net getName] ($names)"
        incr chain_faults
        break
      }
      lassign [lindex $next 0] kind load
      if {$kind eq "port"} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on [$load getName]"
          incr chain_faults
        }
        break
      }
      set inst [$load getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
        incr chain_faults
        break
      }
      dict set on_chain [$inst getName] $chain
      set clock [source_port [[$inst findITerm CLK] getNet]]
      if {$clock ne $wanted_clock} {
        fail "chain $chain holds [$inst getName] on clock '$clock'"
        incr chain_faults
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    puts "check_floorplan: chain $chain holds $length flip-flops"
  }
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missing > 0} {
    fail "$missing scan flip-flops are on no chain"
  } elseif {$chain_faults == 0} {
    pass "16 chains hold all [llength $flops] scan flip-flops, none changes clock"
  }
}

# Check the routing layers of the stack and of the flow
set top_layer [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]
if {$top_layer ne "M7"} {
  fail "the stack's top routing layer is $top_layer, not M7"
} else {
  pass "the stack ends at M7"
}
set layer_settings 0
foreach script [glob -nocomplain flow/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)} $line -> options]} {
      incr layer_settings
      if {![regexp -- {-signal M2-M7} $options]} {
        fail "$script routes signals on $options, not M2-M7"
      }
      if {[regexp -- {-clock M(\d)-M(\d)} $options -> low high] && ($low < 2 || $high > 7)} {
        fail "$script routes clocks on M$low-M$high"
      }
    }
  }
  close $channel
}
if {$layer_settings == 0} {
  fail "no flow script sets the routing layers"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
