# Placement

source flow/design.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(PD_SDC)
repair_settings
load_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread the cells once without the pins
global_placement -skip_io -density 0.60

# Keep the port flip-flops by their edges
source flow/port_regions.tcl

# Stitch the chains by location
source flow/scan_stitch.tcl

# Place the pins against their loads
source flow/pins.tcl

# Place for timing
global_placement -timing_driven -routability_driven -density 0.60

# Put a buffer on every input and output port, since sign-off wants one between each port that
# switches and its logic
buffer_ports -inputs -outputs

# Buffer long nets and repair slew, load and fanout, with a margin for the routed wires: the
# scan enable's tree came out 7 ps over the slew limit at SS at sign-off without one
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The functional constraints hold scan_en by case analysis, so the timer gives its tree no slew
# and repair leaves it alone; sign-off reads that tree's slews all the same (0.323 ns at SS on
# commit 75c770d, against 0.32). Repair it with the case taken off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup on the placed wires, with a margin for what the tree and the routes take
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/placed_setup.rpt
report_design_area
set timing_report $build_dir/placed_units.rpt
source flow/timing_report.tcl

# Save the stage
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
