# Hand-off views

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set build_dir $::env(PD_BUILD)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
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

# Read the final database and this mode's constraints
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints with each port budget's reference register named, so that the file
# needs none of the procs that the source constraints call
write_sdc -map_hpins $views_dir/$top.$mode.sdc
set written [list $top.$mode.sdc]

# Write the abstract and the netlists once, with the functional mode
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
  lappend written $top.lef $top.v ${top}_pg.v
}

foreach view $written {
  puts "views: wrote $views_dir/$view ([file size $views_dir/$view] bytes)"
}
