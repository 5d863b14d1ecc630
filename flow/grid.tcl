# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the logic
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 2.196 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 1.76 -pitch 4.608 -offset 1.44
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.76 -pitch 4.608 -offset 1.44
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts to the V6 rule, wider than the default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Straps over the macros down to their M4 supply pins
define_pdn_grid -name macro -macro -cells fakeram_256x64 -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.504 -spacing 0.846 -pitch 2.7 -offset 0.675
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
