# Port arcs that the timing model leaves out
#
# The model writer leaves out every cell arc from one output pin of a cell to another. In the
# ASAP7 libraries those are the arcs from CON to SN of the full adder (FAx1) and the half adder
# (HAxp5), whose sum output follows the carry output. A model written with all such arcs disabled
# is the same file, byte for byte, as one written with them, while the timer counts them. A port
# arc whose worst path takes one is therefore too early in the model.
#
# view_repair_arcs reads the model that the writer gave and writes a copy in which such arcs are
# mended. It looks for cells with such an arc in the cone of every port. For an input, it times
# each setup and hold arc of the model at every point of the arc's table, and where the worst path
# takes such an arc at any point, it rewrites that arc's table with the timer's figures. The
# other arcs of that input keep the writer's tables, which the step compares with its own
# figures: a difference of over 0.5 ps at any point means that the step does not time an arc as
# the writer does, and fails it. An output or a clock port whose cone holds such a cell fails the
# step, since it rewrites only setup and hold tables.
#
# The session must hold the corner's libraries, the design, the constraints that the model was
# written from and the corner's parasitics. The step changes the port delays, slews and clock
# uncertainty of the session, so it comes last.

# Masters of the design with a timing arc from one output pin to another
proc view_output_arc_masters {} {
  set seen [dict create]
  set masters {}
  foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[dict exists $seen $master]} {
      continue
    }
    dict set seen $master 1
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    foreach from $outputs {
      foreach to $outputs {
        if {$from ne $to && [llength [get_timing_edges -from $from -to $to]]} {
          lappend masters $master
        }
      }
    }
  }
  return [lsort -unique $masters]
}

# Steps of a path from one output pin of a cell to another, as "instance FROM>TO"
proc view_output_steps {path} {
  set steps {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set slash [string last / $name]
    if {$slash > 0 && [llength $previous] == 3} {
      lassign $previous previous_instance previous_pin previous_direction
      set instance [string range $name 0 [expr {$slash - 1}]]
      if {$direction eq "output" && $previous_direction eq "output" && $instance eq $previous_instance} {
        lappend steps "$instance $previous_pin>[string range $name [expr {$slash + 1}] end]"
      }
    }
    if {$slash > 0} {
      set previous [list [string range $name 0 [expr {$slash - 1}]] \
        [string range $name [expr {$slash + 1}] end] $direction]
    } else {
      set previous {}
    }
  }
  return $steps
}

# Index of the brace that closes the group whose opening brace is at open
proc view_group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -indices -start $index {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
    }
    if {$depth == 0} {
      return $index
    }
    incr index
  }
  error "view_arcs: FAIL a group that opens at character $open never closes"
}

# Numbers of a Liberty list such as "0,5,10"
proc view_numbers {text} {
  set numbers {}
  foreach value [split [string map {\" "" \\ "" \n "" " " ""} $text] ,] {
    if {$value ne ""} {
      lappend numbers [expr {double($value)}]
    }
  }
  return $numbers
}

# Variables and indexes of a table template: {variable_1 index_1 variable_2 index_2}
proc view_template {text name} {
  set start [string first "lu_table_template($name) \{" $text]
  if {$start < 0} {
    error "view_arcs: FAIL the model has no template $name"
  }
  set open [string first "\{" $text $start]
  set group [string range $text $open [view_group_end $text $open]]
  set result {}
  foreach axis {1 2} {
    if {![regexp "variable_$axis : (\\w+);" $group -> variable] ||
        ![regexp "index_$axis\\((\[^)\]*)\\)" $group -> index]} {
      error "view_arcs: FAIL template $name has no variable_$axis or index_$axis"
    }
    lappend result $variable [view_numbers $index]
  }
  return $result
}

# Setup and hold tables of an input pin in the model: a list of dicts with the clock, the check,
# the edge, the template and the character span of the values() list
proc view_input_tables {text port} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "view_arcs: FAIL the model has no pin $port"
  }
  set open [string first "\{" $text $start]
  set end [view_group_end $text $open]
  set tables {}
  set index $open
  while {[regexp -indices -start $index {timing\(\) \{} $text match] && [lindex $match 0] < $end} {
    set group_open [lindex $match 1]
    set group_end [view_group_end $text $group_open]
    set group [string range $text $group_open $group_end]
    set index $group_end
    if {![regexp {timing_type : (\w+);} $group -> type] || $type ni {setup_rising hold_rising}} {
      continue
    }
    if {![regexp {related_pin : "([^"]+)";} $group -> clock]} {
      error "view_arcs: FAIL a $type arc of $port has no related pin"
    }
    foreach edge {rise fall} {
      if {![regexp -indices "${edge}_constraint\\((\\w+)\\) \\\{(\[^\}\]*)\\\}" $group -> name_span body_span]} {
        error "view_arcs: FAIL the $type arc of $port to $clock has no ${edge}_constraint"
      }
      set body [string range $group {*}$body_span]
      if {[regexp {index_[12]} $body]} {
        error "view_arcs: FAIL the $type $edge table of $port sets its own indexes, which the step does not read"
      }
      if {![regexp -indices {values\([^)]*\)} $body values_span]} {
        error "view_arcs: FAIL the $type $edge table of $port has no values"
      }
      set offset [expr {$group_open + [lindex $body_span 0]}]
      lappend tables [dict create clock $clock check [lindex [split $type _] 0] edge $edge \
        template [string range $group {*}$name_span] \
        first [expr {$offset + [lindex $values_span 0]}] last [expr {$offset + [lindex $values_span 1]}]]
    }
  }
  return $tables
}

# Rows of a values() list as lists of numbers
proc view_rows {text} {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $text] {
    lappend rows [view_numbers $row]
  }
  return $rows
}

# The timer's setup or hold of one edge of an input to a clock, with the current port slews: the
# check's figure and the steps of its worst path between two outputs of one cell
proc view_time_input {port clock check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found {}
  foreach path [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      set found $path
    }
  }
  if {$found eq ""} {
    error "view_arcs: FAIL no $check path from [get_full_name $port] ($edge) to $clock"
  }
  set slack [get_property $found slack]
  if {$check eq "setup"} {
    set figure [expr {[get_property [get_clocks $clock] period] - $slack}]
  } else {
    set figure [expr {-$slack}]
  }
  return [list $figure [view_output_steps $found]]
}

# Write the model with every setup and hold table mended whose worst path takes an arc between
# two outputs of one cell
proc view_repair_arcs {source target} {
  set stream [open $source r]
  set text [read $stream]
  close $stream

  set masters [view_output_arc_masters]
  puts "view_arcs: masters with an arc between two outputs: [expr {[llength $masters] ? [join $masters ", "] : "none"}]"

  # Ports whose cone holds such a cell
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source_pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $source_pin]
    }
  }
  set inputs {}
  set refused 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set cone [get_fanout -from $port -only_cells]
    } elseif {$direction eq "output"} {
      set cone [get_fanin -to $port -only_cells]
    } else {
      continue
    }
    set cells 0
    foreach cell $cone {
      if {[get_full_name $cell] ne "" && [get_property $cell ref_name] in $masters} {
        incr cells
      }
    }
    if {$cells == 0} {
      continue
    }
    if {$direction eq "output" || $name in $clock_ports} {
      puts "view_arcs: FAIL the cone of $direction $name holds $cells such cells, and the step mends only setup and hold tables"
      incr refused
    } else {
      puts "view_arcs: the cone of $name holds $cells such cells"
      lappend inputs $port
    }
  }
  if {$refused} {
    error "view_arcs: FAIL $refused ports whose arcs the step can't mend"
  }

  # The model leaves the clock uncertainty out, and counts each input from its clock's edge
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set edits {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach table [view_input_tables $text $name] {
      dict with table {
        lassign [view_template $text $template] variable_1 index_1 variable_2 index_2
        if {$variable_1 ne "related_pin_transition" || $variable_2 ne "constrained_pin_transition"} {
          error "view_arcs: FAIL template $template has $variable_1 and $variable_2, not the clock and data slews"
        }
        set clock_port [get_property [get_clocks $clock] sources]
        if {[llength $clock_port] != 1} {
          error "view_arcs: FAIL clock $clock has [llength $clock_port] sources, not one port"
        }
        set_input_delay 0 -clock [get_clocks $clock] $port
        set rows {}
        set taken {}
        foreach clock_slew $index_1 {
          set_input_transition $clock_slew $clock_port
          set row {}
          foreach data_slew $index_2 {
            set_input_transition $data_slew $port
            lassign [view_time_input $port $clock $check $edge] figure steps
            lappend row $figure
            foreach step $steps {
              dict incr taken $step
            }
          }
          lappend rows $row
        }
        set_input_transition 0 $clock_port
        set_input_transition 0 $port
        set written [view_rows [string range $text $first $last]]
        set largest 0.0
        foreach row $rows written_row $written {
          foreach figure $row value $written_row {
            if {$value eq "" || $figure eq ""} {
              error "view_arcs: FAIL the $check $edge table of $name to $clock is not [llength $index_1] by [llength $index_2]"
            }
            set largest [expr {max($largest, abs($figure - $value))}]
          }
        }
        set label "$name $check $edge to $clock"
        if {[dict size $taken]} {
          set text_rows {}
          foreach row $rows {
            set values {}
            foreach figure $row {
              lappend values [format %.2f $figure]
            }
            lappend text_rows "\"[join $values ,]\""
          }
          lappend edits [list $first $last "values([join $text_rows ",\\\n "])"]
          puts [format "view_arcs: rewrote %s: its worst path takes %s at %d of %d points; at zero slew the writer gave %.2f ps and the timer %.2f ps" \
            $label [join [dict keys $taken] ", "] [tcl::mathop::+ {*}[dict values $taken]] \
            [expr {[llength $index_1] * [llength $index_2]}] [lindex $written 0 0] [lindex $rows 0 0]]
        } elseif {$largest > 0.5} {
          error [format "view_arcs: FAIL %s: the writer's table and the timer differ by %.2f ps, though no worst path takes such an arc" $label $largest]
        } else {
          puts [format "view_arcs: kept %s: the writer's table is within %.2f ps of the timer at every point" $label $largest]
        }
      }
    }
  }

  # Apply the edits from the end of the file, so that earlier spans stay put
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last values
    set text [string replace $text $first $last $values]
  }
  set note "/* [llength $edits] setup and hold tables rewritten by flow/view_arcs.tcl with the timer's figures, because their worst paths take an arc between two outputs of one cell, which the model writer leaves out */"
  set stream [open $target w]
  puts -nonewline $stream "$note\n$text"
  close $stream
  puts "view_arcs: wrote $target with [llength $edits] tables rewritten"
}
