# floorplan targets of the compact derivative's outline, read by the layout
# check and the outline check (plan, section "Compact derivative")
set target_level bejar_cvk_compact
set target_utilization 65.0
set target_aspect 1.25
set target_die_max 15120.0
# bank orientations, and the width of the soft-blocked pin channel on each
# macro's pin side: the s[0] pairs face each other across one channel, with
# the read data pins towards the band between the rows
set target_orientations {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}
set target_channel 10.0
