# Buffer macro rows

set channel_width 8.1

# Keep macro backs 0.1 um apart and rows 0.27 um clear of the macros, since abutting M4
# obstructions 20 nm apart break the spacing rule and rail ends at a macro break the M2 end rule
set back_gap 0.1
set row_halo 0.27
set macro_y_south 0.024
set macro_y_north [expr {$core_height - $macro_height}]

# Snap a coordinate up to the site grid
proc snap_up {x} {
  return [expr {$::site_width * ceil($x / $::site_width - 1e-6)}]
}

# Find the 24 macros and order each row by slice, then buffer
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_buffer_(\d+)\W.*h(\d)_m(\d)\W} $name -> buffer half slice]} {
    error "macros: cannot tell the buffer, half and slice of $name"
  }
  dict set macros $half [expr {3 * $slice + $buffer}] $name
}
foreach half {0 1} {
  if {![dict exists $macros $half] || [dict size [dict get $macros $half]] != 12} {
    error "macros: half $half does not hold twelve macros"
  }
}

# Lay the west half of a row from the west edge, pairs facing a channel
set slot_x {}
set x 0.0
for {set slot 0} {$slot < 6} {incr slot} {
  lappend slot_x $x
  if {$slot % 2 == 0} {
    set x [snap_up [expr {$x + $macro_width + $channel_width}]]
  } else {
    set x [snap_up [expr {$x + $macro_width + $back_gap}]]
  }
}

# Mirror the west half about the centre for the east half
for {set slot 6} {$slot < 12} {incr slot} {
  lappend slot_x [expr {$core_width - $macro_width - [lindex $slot_x [expr {11 - $slot}]]}]
}
set gap_x0 [expr {[lindex $slot_x 5] + $macro_width}]
set gap_x1 [lindex $slot_x 6]
puts [format "macros: channel %.3f um, register file gap %.3f to %.3f um (%.3f um)" \
  $channel_width $gap_x0 $gap_x1 [expr {$gap_x1 - $gap_x0}]]
if {$gap_x1 - $gap_x0 < 14.0} {
  error "macros: the gap in the north row is under 14 um"
}

# Turn the pins of each pair to its channel and the read data to the band
foreach half {0 1} {
  dict for {slot name} [dict get $macros $half] {
    set facing_east [expr {$slot % 2 == 0}]
    if {$half == 0} {
      set y $macro_y_north
      set orientation [expr {$facing_east ? "MY" : "R0"}]
    } else {
      set y $macro_y_south
      set orientation [expr {$facing_east ? "R180" : "MX"}]
    }
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $y] -orientation $orientation
  }
}

# Rebuild the rows: full rows in the band, short rows in both gaps
set rows_list [$block getRows]
set site [[lindex $rows_list 0] getSite]
set row_orientation(0) [[lindex $rows_list 0] getOrient]
set row_orientation(1) [[lindex $rows_list 1] getOrient]
foreach row $rows_list {
  odb::dbRow_destroy $row
}

set band_first [expr {int(ceil(($macro_y_south + $macro_height) / $row_height - 1e-6))}]
set band_last [expr {int(floor($macro_y_north / $row_height + 1e-6)) - 1}]
set site_dbu [expr {round($site_width * $dbu)}]
set full_sites [expr {int(floor($core_width / $site_width + 1e-6))}]
set gap_site0 [expr {int(ceil(($gap_x0 + $row_halo) / $site_width - 1e-6))}]
set gap_sites [expr {int(floor(($gap_x1 - $row_halo) / $site_width + 1e-6)) - $gap_site0}]

for {set k 0} {$k < $rows} {incr k} {
  if {$k >= $band_first && $k <= $band_last} {
    set first_site 0
    set count $full_sites
  } else {
    set first_site $gap_site0
    set count $gap_sites
  }
  odb::dbRow_create $block ROW_$k $site [expr {$first_site * $site_dbu}] \
    [expr {round($k * $row_height * $dbu)}] $row_orientation([expr {$k % 2}]) HORIZONTAL \
    $count $site_dbu
}
puts [format "macros: band rows %d to %d" $band_first $band_last]
