# Probe: does the model writer count cell arcs from one output pin to another?
#
# At SS on the final database, with the SS parasitics that the views step wrote, this session
# writes the timing model twice, first as it stands and then with every such arc disabled, and
# prints both files' MD5 sums. It also prints the timer's setup of each edge of csi_tvalid with the
# arcs and without them. Run it from the top folder as the layout tool's session, with PD_BUILD,
# VIEWS_DIR, VIEWS_SDC, PLATFORM_DIR and PROBE_DIR set. It is a probe for the record, not a check.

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
set probe $::env(PROBE_DIR)
file mkdir $probe

# Instances whose master has an arc from one output pin to another, with those pin pairs
set masters [view_output_arc_masters]
set pairs {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni $masters} {
    continue
  }
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  foreach from $outputs {
    foreach to $outputs {
      if {$from ne $to && [llength [get_timing_edges -from $from -to $to]]} {
        lappend pairs [list $instance [get_name $from] [get_name $to]]
      }
    }
  }
}
puts "probe: [llength $pairs] arcs from one output pin to another, on [join $masters {, }]"

# The timer's setup of csi_tvalid from its clock's edge, without uncertainty, as the model counts
proc csi_tvalid_setup {} {
  set figures {}
  foreach edge {rise fall} {
    set path [find_timing_paths -path_delay max -${edge}_from [get_ports csi_tvalid] -group_path_count 1]
    lappend figures $edge [format %.2f [expr {[get_property [get_clocks clk] period] - [get_property $path slack]}]]
  }
  return $figures
}

write_timing_model -library_name jtp_top_ss $probe/with_arcs.lib
foreach {instance from to} [join $pairs] {
  set_disable_timing -from $from -to $to $instance
}
write_timing_model -library_name jtp_top_ss $probe/without_arcs.lib
foreach model {with_arcs without_arcs} {
  puts "probe: $model.lib MD5 [lindex [exec md5sum $probe/$model.lib] 0]"
}

set_input_delay 0 -clock [get_clocks clk] [get_ports csi_tvalid]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
puts "probe: timer without the arcs, csi_tvalid setup: [csi_tvalid_setup]"
foreach {instance from to} [join $pairs] {
  unset_disable_timing -from $from -to $to $instance
}
puts "probe: timer with the arcs, csi_tvalid setup: [csi_tvalid_setup]"
