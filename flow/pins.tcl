# Pin sides

# Find the band between the macro rows and the gap in the north row
set band_y0 0.0
set band_y1 1e9
set north_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$y0 < 1.0} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } else {
    set band_y1 [expr {min($band_y1, $y0)}]
    lappend north_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set gap_x0 0.0
set gap_x1 0.0
set previous_x1 0.0
foreach edge [lsort -real -index 0 $north_edges] {
  lassign $edge x0 x1
  if {$x0 - $previous_x1 > $gap_x1 - $gap_x0} {
    set gap_x0 $previous_x1
    set gap_x1 $x0
  }
  set previous_x1 $x1
}

# Collect the ports of each interface
set ports(csi) {}
set ports(phy) {}
set ports(north) {}
set ports(south) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^csi_} { lappend ports(csi) $name }
    {^phy_} { lappend ports(phy) $name }
    {^(axil_|aclk$|aresetn$|irq$)} { lappend ports(north) $name }
    {^(scan_|clk$|rst_n$)} { lappend ports(south) $name }
    default { error "pins: no side for port $name" }
  }
}

# Keep the streams to the band and the rest to the gaps
set band_range [format "%.3f-%.3f" [expr {$band_y0 + 1}] [expr {$band_y1 - 1}]]
set gap_range [format "%.3f-%.3f" [expr {$gap_x0 + 1}] [expr {$gap_x1 - 1}]]
puts "pins: streams within $band_range, register and test ports within $gap_range"
set_io_pin_constraint -pin_names $ports(csi) -region left:$band_range
set_io_pin_constraint -pin_names $ports(phy) -region right:$band_range
set_io_pin_constraint -pin_names $ports(north) -region top:$gap_range
set_io_pin_constraint -pin_names $ports(south) -region bottom:$gap_range

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
