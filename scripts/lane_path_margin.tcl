# Lane path margin for added logic
#
# Times a routed database at SS and checks that each path group named below keeps its slack after
# the delay that a planned change adds to it. A group with no path fails.

source flow/design.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pd/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/pd/final.spef"}]
set sdc [expr {[info exists ::env(PD_SDC)] ? $::env(PD_SDC) : "constraints/jtp_func.sdc"}]
foreach path [list $database $spef $sdc] {
  if {![file isfile $path]} {
    puts "lane_path_margin: FAIL missing input $path"
    exit 1
  }
}

# Added delays in ps: an adder of 17 to 20 bits, and a select driven from the central register
set adder [expr {[info exists ::env(ADD_ADDER)] ? $::env(ADD_ADDER) : 170}]
set broadcast [expr {[info exists ::env(ADD_BROADCAST)] ? $::env(ADD_BROADCAST) : 288}]

read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "lane_path_margin: $database with $spef, adder $adder ps, broadcast $broadcast ps"

# Group name, added delay, and the options that select its paths
set groups [list \
  [list "coefficient sums into the central register" $adder \
     -to [get_pins {u_qr.lane_coeff_re*/D u_qr.lane_coeff_im*/D}]] \
  [list "element sum into the lane input register" $adder \
     -to [get_pins {u_qr.g_lane*u_lane.element_re_0*/D u_qr.g_lane*u_lane.element_im_0*/D}]] \
  [list "term shift select at stage 2" $broadcast \
     -from [get_cells u_qr.g_lane*u_lane.shift_2*]] \
  [list "alignment shift select at stage 2" $broadcast \
     -from [get_cells u_qr.g_lane*u_lane.align_2*]] \
]

set failed 0
foreach group $groups {
  set name [lindex $group 0]
  set added [lindex $group 1]
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}[lrange $group 2 end]]
  if {[llength $paths] == 0} {
    puts "lane_path_margin: FAIL $name, no path found"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set left [expr {$slack - $added}]
  set verdict [expr {$left >= 0 ? "ok" : "FAIL"}]
  if {$left < 0} {
    set failed 1
  }
  puts [format "lane_path_margin: %-4s %-45s slack %6.1f ps, added %5.1f ps, left %6.1f ps (%s)" \
    $verdict $name $slack $added $left [get_full_name [get_property $path endpoint]]]
}

if {$failed} {
  puts "lane_path_margin: FAIL"
  exit 1
}
puts "lane_path_margin: PASS"
