source flow/platform.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 16.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 16.2 -offset 0.544
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 16.2 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 reaches M6 through M7 straps. A via stack from an M6 strap to the
# M8 strap above it leaves an M7 bar along the whole strap, far wider than
# the deck allows on M7. pdngen puts the V6 to V8 cuts closer than the
# deck allows, hence the pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lattice macros
# MACRO_STRAP_PITCH sets the M5 pitch over a narrower macro from the
# estimate of its drop
set macro_strap_pitch 2.7
if {[info exists ::env(MACRO_STRAP_PITCH)]} {
  set macro_strap_pitch $::env(MACRO_STRAP_PITCH)
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $lattice_macro -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/3_pdn.odb
