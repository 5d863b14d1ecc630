# Port hold as sign-off times it

# Find the register whose early arrival of a clock at the fast corner lies nearest their mean.
# Sign-off times each corner in a session of its own, so its port budgets count from this
# register at the fast corner, while the constraints in a session with both corners loaded pick
# one register for both.
proc fast_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend arrivals [list $pin [get_property $pin arrival_min_rise]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] }]] 0 1]
  puts [format "ports: %s fast-corner reference %s, early arrival %.1f ps against a mean of %.1f ps" \
    $clock [get_full_name $nearest] [get_property $nearest arrival_min_rise] $mean]
  return $nearest
}

# The ports of each clock's domain, as the constraints give them, without scan_en and the clocks
proc clock_ports {clock} {
  if {$clock eq "clk"} {
    set ports {csi_tvalid csi_tdata* csi_tuser* csi_tlast phy_ready rst_n csi_tready phy_valid phy_data*
      phy_first phy_last}
    for {set chain 0} {$chain < 15} {incr chain} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  } else {
    set ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid
      axil_araddr* axil_rready aresetn scan_in\[15\] axil_awready axil_wready axil_bvalid axil_bresp*
      axil_arready axil_rvalid axil_rdata* axil_rresp* irq scan_out\[15\]}
  }
  return $ports
}

# The registers, clock gates included, that an input reaches or an output comes from with no
# register between
proc port_first_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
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
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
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
  return [dict values $found]
}

# The trunk of each input port that reaches at least the given number of registers: the port's
# net and, where an input buffer is its only load, that buffer's net
proc port_trunk_nets {least} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock {clk aclk} {
    foreach pattern [clock_ports $clock] {
      foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[$bterm getIoType] ne "INPUT" || [llength [port_first_registers $bterm]] < $least} {
          continue
        }
        set net [$bterm getNet]
        lappend nets $net
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }
  }
  return $nets
}

# Keep hold repair off the trunks of wide input ports, or release them. Padding a trunk delays
# every register behind it; on the PHY port two hold buffers on phy_ready's trunk, which only
# the short paths to its control flip-flops needed, cost its 64 data flip-flops 51 ps of setup
# at SS. Held, the trunk leaves the repair to pad the short branches alone.
proc hold_port_trunks {hold} {
  set nets [port_trunk_nets 16]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  if {$hold} {
    puts "ports: hold repair kept off [llength $nets] trunk nets of wide input ports"
  }
}

# Add a minimum delay on each port from that register, a margin below the constraints' zero, so
# that hold repair leaves every port path the margin at the fast corner. The clocks of the port
# groups are those of the constraints.
proc time_port_hold {margin} {
  set clk_inputs {csi_tvalid csi_tdata* csi_tuser* csi_tlast phy_ready rst_n scan_en}
  set clk_outputs {csi_tready phy_valid phy_data* phy_first phy_last}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs "scan_in\[$chain\]"
    lappend clk_outputs "scan_out\[$chain\]"
  }
  set aclk_inputs {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid
    axil_araddr* axil_rready aresetn scan_in\[15\]}
  set aclk_outputs {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata*
    axil_rresp* irq scan_out\[15\]}
  foreach clock {clk aclk} {
    set reference [fast_reference $clock]
    set inputs [get_ports [set ${clock}_inputs]]
    set outputs [get_ports [set ${clock}_outputs]]
    set_input_delay -clock $clock -reference_pin $reference -min [expr {-$margin}] -add_delay $inputs
    set_output_delay -clock $clock -reference_pin $reference -min [expr {-$margin}] -add_delay $outputs
    puts "ports: $clock hold budgets of [llength $inputs] inputs and [llength $outputs] outputs $margin ps tighter"
  }
}
