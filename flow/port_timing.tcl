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
