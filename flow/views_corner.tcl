# Timing views of one corner

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set build_dir $::env(PD_BUILD)
set views_dir $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEWS_CORNER)]
set name [string tolower $corner]
set top jtp_top

set_thread_count $::env(PD_THREADS)

# Load this corner alone, because a session with several gives every view the slow
# clock-to-output. The SRAM has a typical view only, so it serves every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 $name
extract_parasitics -ext_model_file $::env(PD_RCX_RULES)
write_spef $views_dir/${top}_$name.spef

# Time the block on the written parasitics, which the extraction alone does not hand over
read_spef $views_dir/${top}_$name.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the block as one Liberty cell, then mend the port arcs whose worst paths take an arc
# between two outputs of one cell, which the writer leaves out. The writer's own model stays in
# the work folder.
file mkdir $views_dir/work
write_timing_model -library_name ${top}_$name $views_dir/work/${top}_$name.written.lib
source flow/view_arcs.tcl
view_repair_arcs $views_dir/work/${top}_$name.written.lib $views_dir/${top}_$name.lib

foreach view [list ${top}_$name.spef ${top}_$name.lib] {
  puts "views: wrote $views_dir/$view ([file size $views_dir/$view] bytes)"
}
