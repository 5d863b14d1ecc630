# Hand-off views

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set build_dir $::env(PD_BUILD)
set views_dir $::env(VIEWS_DIR)
set top jtp_top

set_thread_count $::env(PD_THREADS)

# Read the slow corner for the constraints
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the abstract, the netlists and the session's constraints
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
write_verilog $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
write_sdc -map_hpins $views_dir/$top.session.sdc

foreach view [list $top.lef $top.v ${top}_pg.v $top.session.sdc] {
  puts "views: wrote $views_dir/$view ([file size $views_dir/$view] bytes)"
}
