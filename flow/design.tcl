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

# Load the platform's wire estimates for M1 to M7, and route the clock estimate on M5
proc load_wire_rc {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  foreach via {V1 V2 V3} {
    set_layer_rc -via $via -resistance 1.72E-02
  }
  foreach via {V4 V5} {
    set_layer_rc -via $via -resistance 1.18E-02
  }
  set_layer_rc -via V6 -resistance 8.20E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -layer M5
}
