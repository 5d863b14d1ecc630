# Clock tree

source flow/design.tcl
source flow/port_timing.tcl

read_db $build_dir/placed.odb
read_sdc $::env(PD_SDC)
repair_settings
load_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock, so that the tree builder gives them no tree of their own
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the clk and aclk trees from SLVT buffers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 25

# Hang each SRAM on the register tree, at the first branch above its own free-running registers
# that arrives 70 ps before them, with a buffer of its own at the macro's clock pin. The SRAM then
# clocks a little before its registers, which covers its 50 ps hold. On the registers' leaf the
# long wire into the channel made the SRAM clock 245 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach inst $srams {
  set wrapper [regsub {\.[^.]*$} [$inst getName] ""]
  set parent ""
  foreach other [$block getInsts] {
    if {[string first "$wrapper." [$other getName]] != 0 || ![regexp {^SDFH} [[$other getMaster] getName]]} {
      continue
    }
    set target [expr {[get_property [get_pins "[$other getName]/CLK"] arrival_max_rise] - 70.0}]
    set net [[$other findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      if {[get_property [get_pins "[$driver getName]/A"] arrival_max_rise] <= $target} {
        set parent $net
        break
      }
    }
    if {$parent ne ""} {
      break
    }
  }
  if {$parent eq ""} {
    error "cts: no free-running branch beside [$inst getName]"
  }
  set pin [$inst findITerm clk]
  $pin connect $parent
  set box [$pin getBBox]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [list "[$inst getName]/clk"] \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
}
detailed_placement
puts "cts: [llength $srams] SRAM clock pins hung on the register tree"

# Clock the port registers at the mean that their budgets count from (flow/port_clock.tcl),
# moving those later than 5 ps at SS where that helps
source flow/port_clock.tcl
clock_ports_at_mean 5.0

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $::env(PD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the small aclk tree at its root to the mean insertion delay of clk, so that paths between
# the two clocks need no hold padding
set aclk_pin [lindex [[$block findBTerm aclk] getBPins] 0]
set aclk_box [$aclk_pin getBBox]
set aclk_location [list [expr {double([$aclk_box xCenter]) / $dbu}] [expr {double([$aclk_box yCenter]) / $dbu - 2.0}]]
set stages 0
while {[mean_clock_arrival clk SS] - [mean_clock_arrival aclk SS] > 10.0 && $stages < 24} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net aclk -location $aclk_location \
    -buffer_name aclk_delay -net_name aclk_delay
  incr stages
  estimate_parasitics -placement
}
puts [format "cts: %d aclk delay stages, mean arrival clk %.1f ps, aclk %.1f ps at SS" \
  $stages [mean_clock_arrival clk SS] [mean_clock_arrival aclk SS]]
detailed_placement
read_sdc $::env(PD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build_dir/cts_latency.rpt

# Time the ports' hold from the register that sign-off picks at the fast corner
time_port_hold 3

# Repair setup at SS, with a margin for the routes, and hold at FF
repair_timing -setup -setup_margin 10
hold_port_trunks 1
repair_timing -hold -hold_margin 5
hold_port_trunks 0
detailed_placement
check_placement -verbose

# Report the timing after the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.rpt
set timing_report $build_dir/cts_units.rpt
source flow/timing_report.tcl

# Save the stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v
