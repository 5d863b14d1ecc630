# Jasper-JTP synthesis with gatesyn
#
# gatesyn tools/synth.tcl OUT_DIR TOP STACK_DIR SDC FILE...

lassign $argv out_dir top stack_dir sdc
set sources [lrange $argv 4 end]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set_thread_count $threads
puts "synth: $top from [llength $sources] files into $out_dir on $threads threads"

# Read the SS libraries: LVT first, since the first file sets the units, then SLVT, the RVT
# buffers that the constraints name as input drivers, and the SRAM last
set groups {SIMPLE AO OA INVBUF SEQ}
foreach flavor {LVT SLVT} {
  foreach group $groups {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Keep out RVT cells, latches, and flip-flops that have no scan twin. Layout swaps each DFFHQN
# for its SDFH twin, so the scan cells themselves stay out of the netlist.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# Read the reduced stack and the cell and SRAM LEFs for the wire estimate
read_lef $stack_dir/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Keep every register of the RTL, so that register-by-register checks can follow it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n aresetn}

# Gate register enables, except on the PHY port flip-flops. Their enable is phy_ready, which
# arrives 451 ps into the cycle and would reach a clock gate's enable pin too late.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -except {u_output.port_* u_output.phy_*}

# Read the design and its functional constraints
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters $sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so give the tree no
# latency here. Otherwise every port path would lose the estimated insertion delay.
set_clock_latency 0 [all_clocks]

# Build, keeping the stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist, its reference and the reports
write_netlist $out_dir/$top.mapped.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/checks.rpt
report_cell_usage > $out_dir/cell_usage.rpt
puts "synth: wrote $out_dir/$top.mapped.v"
