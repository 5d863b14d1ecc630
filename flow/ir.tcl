# Static IR drop estimate

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set build_dir $::env(PD_BUILD)
set_thread_count $::env(PD_THREADS)

# Read the typical corner, which sign-off takes for power
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib
read_db $::env(PD_IR_DB)
set ::clock_tree_built 1
read_sdc $::env(PD_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
load_wire_rc
estimate_parasitics -placement

# Take a full-load activity and 4 mW for each SRAM
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  }
}
report_power

# Solve each rail from its bump feed points
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $build_dir/ir/$rail.vsrc -voltage_file $build_dir/ir/$rail.csv
}
