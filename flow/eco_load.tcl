source flow/eco_corners.tcl
set results $::env(RESULTS_DIR)

# The layout is read from DEF into the updated views, so that no banned
# master remains in the database.
foreach lef $lef_files {
  read_lef $lef
}
read_def $results/1_swap.def

# DEF keeps no supply connections of the cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $results/2_kit.odb
