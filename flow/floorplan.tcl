source flow/floorplan_common.tcl

# The outline is frozen, derived in the plan from 53% utilization at 1.25:1.
make_outline 149.526 119.610
set banks [lattice_banks]

# banks 0-3 (l[0] = 0) against the north edge and 4-7 against the south,
# in bank order, so that the s[0] pairs sit side by side, each macro with
# its pin channel to the west
set channel 6.0
set macro_width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[dict get $banks 0] getMaster] getHeight]) / $dbu}]
set pitch [expr {$channel + $macro_width}]
set row_start [expr {($core_llx + $core_urx - 4 * $pitch) / 2}]

# the macro pins lie on the M4 track pitch, so the macros' y is rounded
# inwards to it
set m4_pitch 0.048
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set x [expr {round(($row_start + ($index % 4) * $pitch + $channel) / $site_width) * $site_width}]
  if {$index < 4} {
    set y [expr {floor(($core_ury - $macro_height) / $m4_pitch) * $m4_pitch}]
  } else {
    set y [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

place_taps

# pin channels
foreach index [dict keys $banks] {
  set box [[dict get $banks $index] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  create_blockage -soft -region [list [expr {$x - $channel}] [expr {double([$box yMin]) / $dbu}] \
    $x [expr {double([$box yMax]) / $dbu}]]
}

# pins: the fabric and test ports end at the channel of bank 4
place_pins [expr {double([[[dict get $banks 4] getBBox] xMin]) / $dbu - $channel}]
place_clock_gates

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
