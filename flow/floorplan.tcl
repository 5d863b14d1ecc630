# Floorplan

source flow/design.tcl

read_verilog $::env(PD_NETLIST)
link_design jtp_top
read_sdc $::env(PD_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flip-flops for their scan twins
source flow/scan_swap.tcl

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: netlist cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# The outline was sized from the netlist of the RTL freeze at 58% and 1.6:1, and is fixed since:
# 800 rows of 0.27 um and 6,371 sites of 0.054 um. The netlist cells then took 26,249.9 um2
# and the macros 16,853.8 um2, over a core of 344.034 x 216.000 um.
set site_width 0.054
set row_height 0.27
set macro_width 16.72
set macro_height 42.0
set rows 800
set sites 6371
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

puts [format "floorplan: core %.3f x %.3f um, %d rows, utilization %.1f%%, aspect %.3f" \
  $core_width $core_height $rows [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  [expr {$core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# Make the routing tracks of M1 to M7
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Place the buffer macros and the rows between them
source flow/macros.tcl

# Place the pins by interface
source flow/pins.tcl

# Insert taps within 25 um along every row, and leave the rows beside the macros whole
tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Build the power grid
source flow/grid.tcl

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v
