# Clock tree faults in a copy of the layout

source flow/design.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(CASE_FAULT)] ? $::env(CASE_FAULT) : "register"}]

# Return the input pins on a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

if {$fault eq "register"} {
  # Hang the register that drives phy_valid straight on the clock port, ahead of the whole tree.
  # It moves to the port as well, so that its wire does not load the root and slow the tree.
  set driver [get_fanin -to [get_ports phy_valid] -startpoints_only -only_cells]
  set name [get_full_name [lindex $driver 0]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "unbalance_clock: no register drives phy_valid"
    exit 1
  }
  set clock_port [$block findBTerm clk]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$clock_port getNet]
  set port_box [[lindex [$clock_port getBPins] 0] getBBox]
  $inst setLocation [$port_box xCenter] [$port_box yCenter]
  puts "unbalance_clock: $name now clocked from the clk port"
} elseif {$fault eq "aclk_root"} {
  # Follow the single-load buffer chain from the aclk port to the first buffer that branches
  set port_net [[$block findBTerm aclk] getNet]
  set net $port_net
  set root ""
  set stages 0
  while {[llength [set loads [loads_of $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set root $inst
    set net $output
    incr stages
  }
  if {$root eq "" || $stages < 2} {
    puts "unbalance_clock: no delay stage ahead of the aclk tree"
    exit 1
  }

  # Feed the tree root from the port, so the delay stages drive nothing
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set root_input $iterm
    }
  }
  $root_input disconnect
  $root_input connect $port_net
  puts "unbalance_clock: [$root getName] now fed from the aclk port, [expr {$stages - 1}] delay stages bypassed"
} else {
  puts "unbalance_clock: unknown fault $fault"
  exit 1
}
write_db $::env(CHECK_OUT)
