# Jasper-JTP functional mode

# Core clock, 1.44 GHz
create_clock -name clk -period 694.444 -waveform {0 347.222} [get_ports clk]

# Register clock, clk divided by two outside the block. Both clocks rise together at zero and
# are timed as one synchronous system, so there is no clock group.
create_clock -name aclk -period 1388.889 -waveform {0 694.444} [get_ports aclk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, because the scan multiplexers and clock gate test pins are idle in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its Liberty has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# CSI ingest, west edge
set csi_inputs [get_ports {csi_tvalid csi_tdata* csi_tlast csi_tuser*}]
set_input_delay {*}$core -max 310 $csi_inputs
set_input_delay {*}$core -min 0 $csi_inputs
set_output_delay {*}$core -max 310 [get_ports csi_tready]
set_output_delay {*}$core -min 0 [get_ports csi_tready]

# PHY spatial mapper, east edge
set_input_delay {*}$core -max 451 [get_ports phy_ready]
set_input_delay {*}$core -min 0 [get_ports phy_ready]
set phy_outputs [get_ports {phy_valid phy_data* phy_first phy_last}]
set_output_delay {*}$core -max 451 $phy_outputs
set_output_delay {*}$core -min 0 $phy_outputs

# AXI4-Lite, north edge
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set_input_delay {*}$register -max 555 $axil_inputs
set_input_delay {*}$register -min 0 $axil_inputs
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_output_delay {*}$register -max 555 $axil_outputs
set_output_delay {*}$register -min 0 $axil_outputs

# Resets, interrupt and scan enable
set_input_delay {*}$core -max 347 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$register -max 347 [get_ports aresetn]
set_input_delay {*}$register -min 0 [get_ports aresetn]
set_output_delay {*}$register -max 347 [get_ports irq]
set_output_delay {*}$register -min 0 [get_ports irq]

# Scan chains 0 to 14 on clk, chain 15 on aclk
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 15} {
    set chain_clock $core
  } else {
    set chain_clock $register
  }
  set_input_delay {*}$chain_clock -max 347 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 347 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
