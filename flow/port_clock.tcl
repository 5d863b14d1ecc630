# Port registers clocked at the mean
#
# The port budgets count from the mean clock arrival at the registers. A port register that the
# tree clocks well after that mean needs hold padding on its input paths, and the padding on a
# shared input trunk costs the setup of every register behind it. The tree builder can give such
# registers a level more than the rest: the PHY port flip-flops sat on seven leaf buffers behind
# one more buffer, about 32 ps after the mean at SS. This step takes that buffer out of their
# path: the leaf buffers that clock only port registers get a driver of their own, a copy of the
# buffer above the one that drove them, on that buffer's input net, wherever leaving out the
# delay of their old driver brings them nearer the mean.

# The instance that drives a net, or an empty string
proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock pin of a register instance, or an empty string
proc port_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return ""
}

# Late arrival at a pin, which is the slow corner's, or with early set the early arrival, which
# is the fast corner's
proc port_clock_arrival {iterm {early 0}} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]
}

# Whether a cell drives a clock: a clock gate or a divider
proc port_clock_gate {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Mean late arrival at SS of a clock's rising-edge registers, or with early set their mean early
# arrival at FF, macros and clock gates left out, as the port budgets count them
proc port_clock_mean {clock {early 0}} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![port_clock_gate $cell]} {
      lappend times [get_property $pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Late arrival of each clock's port registers from that mean at SS, most first: {offset name leaf
# fast_offset}, the last the early arrival from its mean at FF. Clock gates are left out, since
# the tree clocks them early on purpose.
proc port_clock_offsets {clock} {
  set block [ord::get_db_block]
  set mean [port_clock_mean $clock]
  set fast_mean [port_clock_mean $clock 1]
  set offsets {}
  foreach pattern [clock_ports $clock] {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      foreach inst [port_first_registers $bterm] {
        set pin [port_clock_pin $inst]
        if {$pin eq "" || [dict exists $offsets [$inst getName]] || [port_clock_gate [get_cells [$inst getName]]]} {
          continue
        }
        set leaf [port_clock_driver [$pin getNet]]
        dict set offsets [$inst getName] [list [expr {[port_clock_arrival $pin] - $mean}] $leaf \
          [expr {[port_clock_arrival $pin 1] - $fast_mean}]]
      }
    }
  }
  lsort -real -decreasing -index 0 [lmap {name item} $offsets { list [lindex $item 0] $name {*}[lrange $item 1 2] }]
}

# Move the leaf buffers of late port registers one level up the tree where that brings them
# nearer the mean. A leaf buffer is moved only when every register it clocks is a port register,
# and only when it clocks one later than the tolerance.
proc clock_ports_at_mean {tolerance} {
  set block [ord::get_db_block]
  foreach clock {clk aclk} {
    set offsets [port_clock_offsets $clock]
    set port_names [dict create]
    foreach item $offsets {
      dict set port_names [lindex $item 1] 1
    }
    set leaves [dict create]
    set fast [dict create]
    foreach item $offsets {
      lassign $item offset name leaf fast_offset
      if {$offset <= $tolerance || $leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
        continue
      }
      if {![dict exists $leaves [$leaf getName]]} {
        dict set leaves [$leaf getName] $offset
        dict set fast [$leaf getName] $fast_offset
      }
    }
    # Group the leaf buffers that clock only port registers by the buffer that drives them
    set groups [dict create]
    dict for {leaf_name offset} $leaves {
      set leaf [$block findInst $leaf_name]
      set input [$leaf findITerm A]
      set only_ports 1
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $leaf && ![dict exists $port_names [[$iterm getInst] getName]]} {
          set only_ports 0
        }
      }
      set parent [port_clock_driver [$input getNet]]
      if {!$only_ports || $parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
        puts [format "ports: %s leaf %s at %+.1f ps left in place" $clock $leaf_name $offset]
        continue
      }
      dict lappend groups [$parent getName] [list $leaf_name $offset]
    }
    # Give each group a driver of its own beside the group, a copy of the buffer one level above
    # its driver and on the same net, so that the group's registers sit as many buffers below
    # that net as the registers of the tree's other leaves. The group takes the step only where
    # leaving out its driver's delay brings it nearer the mean.
    set moved {}
    dict for {parent_name members} $groups {
      set parent [$block findInst $parent_name]
      set grand [port_clock_driver [[$parent findITerm A] getNet]]
      set offset [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
      set first [[$block findInst [lindex $members 0 0]] findITerm A]
      set gain [expr {[port_clock_arrival $first] - [port_clock_arrival [$parent findITerm A]]}]
      if {$grand eq "" || ![regexp {^BUF} [[$grand getMaster] getName]] || abs($offset - $gain) >= abs($offset)} {
        puts [format "ports: %s %d leaf buffers below %s at %+.1f ps left in place, without it %+.1f ps" \
          $clock [llength $members] $parent_name $offset [expr {$offset - $gain}]]
        continue
      }
      set top [[$grand findITerm A] getNet]
      set pins {}
      set x 0.0
      set y 0.0
      foreach member $members {
        set leaf [$block findInst [lindex $member 0]]
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $top
        lappend pins "[$leaf getName]/A"
        lappend moved [$leaf getName]
        set box [$leaf getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
      }
      # Place the new driver a quarter of the way from the driver of that net to the group, so
      # that it adds little wire to that net and drives the long wire to the group itself
      set source [[port_clock_driver $top] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {(0.25 * $x / [llength $members] + 0.75 * [$source xCenter]) / $dbu}] \
        [expr {(0.25 * $y / [llength $members] + 0.75 * [$source yCenter]) / $dbu}]]
      insert_buffer -buffer_cell [[$grand getMaster] getName] -load_pins $pins -location $location \
        -buffer_name port_clock -net_name port_clock
      puts [format "ports: %s %d leaf buffers at %+.1f ps at SS and %+.1f ps at FF moved from below %s to a copy of %s on %s" \
        $clock [llength $members] $offset [dict get $fast [lindex $members 0 0]] $parent_name [$grand getName] [$top getName]]
    }
    if {[llength $moved]} {
      detailed_placement
      estimate_parasitics -placement
    }
    set offsets [port_clock_offsets $clock]
    set behind_moved {}
    set fast_behind_moved {}
    foreach item $offsets {
      lassign $item offset name leaf fast_offset
      if {$leaf ne "" && [$leaf getName] in $moved} {
        lappend behind_moved $offset
        lappend fast_behind_moved $fast_offset
      }
    }
    if {[llength $behind_moved]} {
      puts [format "ports: %s %d registers behind the moved leaf buffers now from %+.1f to %+.1f ps of the mean at SS, %+.1f to %+.1f ps at FF" \
        $clock [llength $behind_moved] [tcl::mathfunc::min {*}$behind_moved] [tcl::mathfunc::max {*}$behind_moved] \
        [tcl::mathfunc::min {*}$fast_behind_moved] [tcl::mathfunc::max {*}$fast_behind_moved]]
    }
    lassign [lindex $offsets 0] latest latest_name
    lassign [lindex $offsets end] earliest earliest_name
    puts [format "ports: %s %d leaf buffers moved, %d port registers from %+.1f ps (%s) to %+.1f ps (%s) of the mean at SS" \
      $clock [llength $moved] [llength $offsets] $earliest $earliest_name $latest $latest_name]
  }
}
