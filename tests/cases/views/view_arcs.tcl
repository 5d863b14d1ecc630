# The views step's arc mending at SS on a model that ARCS_SOURCE names, written to ARCS_TARGET

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib

read_db $::env(PD_BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/jtp_top_ss.spef

source flow/view_arcs.tcl
view_repair_arcs $::env(ARCS_SOURCE) $::env(ARCS_TARGET)
