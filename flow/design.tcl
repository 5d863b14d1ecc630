# Design views

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set build_dir $::env(PD_BUILD)

set_thread_count $::env(PD_THREADS)

# Read the reduced stack and the cells
read_lef $::env(PD_TECH_LEF)
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Read the slow and fast corners
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $library_dir/fakeram_256x64.lib
}

# Keep small and fractional drives out of repair
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN*}

source flow/wire_rc.tcl

# Repair settings of the layout tool, if it has any; the stages call repair_settings once the
# design and its constraints are read
proc repair_settings {} {}
if {[info exists ::env(PD_REPAIR_HOOKS)] && $::env(PD_REPAIR_HOOKS) ne ""} {
  source $::env(PD_REPAIR_HOOKS)
}
