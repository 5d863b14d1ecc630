# Floorplan check mutants

read_db $::env(MUTANT_FROM)
set block [ord::get_db_block]
set mutation $::env(MUTATION)
puts "mutate: $mutation"

switch $mutation {
  orientation {
    # Turn a north macro upside down
    foreach inst [$block getInsts] {
      if {[string match "*h0_m1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin_side {
    # Move a CSI port to the east edge
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name csi_tvalid -layer M4 -location [list $width 80.0] -pin_size {0.1 0.024} -force_to_die_boundary
  }
  test_enable {
    # Take the test enable of one clock gate off scan_en
    foreach inst [$block getInsts] {
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
      }
    }
  }
  chain {
    # Cut one chain in the middle
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^SDFH} [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  channel {
    # Put a row into the channel east of a north macro that faces east
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        set x [expr {54 * (([$box xMax] + 1000) / 54)}]
        set y [expr {270 * (([$box yMin] + 10000) / 270)}]
        odb::dbRow_create $block ROW_IN_CHANNEL $site $x $y R0 HORIZONTAL 100 54
        break
      }
    }
  }
  default {
    error "mutate: no mutation $mutation"
  }
}
write_db $::env(MUTANT_TO)
