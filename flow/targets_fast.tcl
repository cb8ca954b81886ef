# floorplan targets of the outline of release 1.0 for the fast speed grade, read by
# the layout check and the outline check (plan, section "Fast speed grade")
set target_level bejar_cvk_fast
set target_utilization 53.3
set target_aspect 1.25
set target_die_max 18471.0
# bank orientations, and the width of the soft-blocked pin channel on each
# macro's pin side
set target_orientations {0 R0 1 R0 2 R0 3 R0 4 R0 5 R0 6 R0 7 R0}
set target_channel 6.0
