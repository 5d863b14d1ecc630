# Routed timing repair

source flow/design.tcl
source flow/vt_recover.tcl
source flow/port_timing.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(PD_SDC)
repair_settings
set_propagated_clock [all_clocks]
load_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Report the timing on extracted wires
proc report_stage {label} {
  extract_parasitics -ext_model_file $::env(PD_RCX_RULES)
  write_spef $::env(PD_BUILD)/$label.spef
  read_spef $::env(PD_BUILD)/$label.spef
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Count the cells that are neither fill nor decap
proc logic_cells {block} {
  llength [lsearch -all -not -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(FILLER|DECAP)}]
}

report_stage routed
set cells_before [logic_cells $block]

# Time the ports' hold from the register that sign-off picks at the fast corner, with a margin
time_port_hold 8
report_checks -path_delay min -from [all_inputs] -group_path_count 8 -digits 1 > $build_dir/eco_port_hold_before.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 8 -digits 1 >> $build_dir/eco_port_hold_before.rpt

# Take the fill out, so that repair can size and place cells in its rows
remove_fillers

# Repair on the extracted wires and mend the router's markers, with the layout tool's own steps
source $::env(PD_ECO_HOOKS)
# Time the SRAM inputs' hold with 6 ps more uncertainty than the constraints' 8 ps during the
# repair: on the long SRAM clock wires the flow's extraction and sign-off's differ by a few
# picoseconds (main's layout of commit a8987ec: +2.3 ps by the flow timer and -1.4 ps by sign-off
# into an SRAM address pin, the only SRAM input under 5 ps of 1,776)
set macro_clocks [get_pins -hierarchical {*u_macro/clk}]
set_clock_uncertainty -hold 14 $macro_clocks
hold_port_trunks 1
eco_repair $build_dir $::env(PD_RCX_RULES)
hold_port_trunks 0
unset_clock_uncertainty -hold $macro_clocks

# Bring the SLVT share back under the specification's 28 %, with a point to spare, by swapping
# cells with 100 ps of slack or more for their LVT twins
recover_threshold 27.0 100

# Fill the rows again and mend what the fill meets
set fillers {}
foreach flavor {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement
eco_mend
puts "eco: [logic_cells $block] cells, $cells_before before"

# Save the result before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

report_stage final
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final_hold.rpt
set timing_report $build_dir/final_units.rpt
source flow/timing_report.tcl
