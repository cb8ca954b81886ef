# floorplan targets of the derivative with sixteen 32-bit lattice macros,
# read by the layout check and the outline check (plan, section "Lattice in
# 32-bit macros"); the outline is the compact derivative's
set target_level bejar_cvk_m32
set target_utilization 65.0
set target_aspect 1.25
set target_die_max 15120.0
# orientations of each bank's upper and lower macro, which face each other
# across one pin channel of the given width with the read data pins towards
# the band between the rows
set target_orientations {0 {MY R0} 1 {MY R0} 2 {MY R0} 3 {MY R0} 4 {R180 MX} 5 {R180 MX} 6 {R180 MX} 7 {R180 MX}}
set target_channel 7.56
