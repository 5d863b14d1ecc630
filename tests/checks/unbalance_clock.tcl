# Port register moved off its clock tree

source flow/design.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Hang the register that drives phy_valid straight on the clock port, ahead of the whole tree
set driver [get_fanin -to [get_ports phy_valid] -startpoints_only -only_cells]
set name [get_full_name [lindex $driver 0]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "unbalance_clock: no register drives phy_valid"
  exit 1
}
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet clk]
puts "unbalance_clock: $name now clocked from the clk port"
write_db $::env(CHECK_OUT)
