# Repair settings of the layout tool, sourced by every layout stage
#
# The tool's setup repair stops where a step costs more area than the slack it gains is worth,
# at its default price of 1.2 % of area for 1 % of the period. The core has room (58 % at the
# floorplan), and the clock is missed by under 3 % of the period, so speed is priced at 20 % of
# area for 1 % of the period. Where the worst end cannot meet, repair goes on to close the other
# ends that are within reach.
proc repair_settings {} {
  set_opt_config -area_per_period 20 -close_reachable 1
}
