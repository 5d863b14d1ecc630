# Routing

source flow/design.tcl
source flow/port_timing.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(PD_SDC)
repair_settings
set_propagated_clock [all_clocks]
load_wire_rc

# Route signals on M2 to M7 and clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally, which stops on any overflow that remains
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair the timing on the global routes
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
hold_port_trunks 1
repair_timing -hold -hold_margin 5
hold_port_trunks 0
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/global_routed.odb

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1

# Route again where violations are left. The first pass can stall at the corners of the register
# file gap, where wires into the gap cross the macro row on M6, and a second pass on the routed
# design clears them.
proc route_violations {report_file} {
  set report [open $report_file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
set violations [route_violations $build_dir/route_drc.rpt]
puts "route: $violations router violations after the first pass"
if {$violations > 0} {
  detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1
  puts "route: [route_violations $build_dir/route_drc.rpt] router violations after the second pass"
}

check_antennas

# Fill every threshold flavor, since fillers must match the implant of their neighbours
set fillers {}
foreach flavor {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
write_verilog $build_dir/routed.v

# Report the timing on extracted wires
extract_parasitics -ext_model_file $::env(PD_RCX_RULES)
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/routed_setup.rpt
