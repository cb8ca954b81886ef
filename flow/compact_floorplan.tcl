# floorplan of the compact derivative
# Designed from the data flow at the derivative's own outline, not scaled
# from the frozen floorplan: see the plan, section "Compact derivative".
source flow/floorplan_common.tcl

# outline
# 65% starting utilization of the first synthesis (3,861 um2 of standard
# cells and 5,618 um2 of macros) at 1.25:1, rounded to whole sites and rows;
# the die adds the same margin of 1.08 um on each side
set first_cell_area 3861.0
set first_macro_area 5618.0
set start_utilization 0.65
set aspect 1.25
set die_limit 15120.0
set core_area [expr {($first_cell_area + $first_macro_area) / $start_utilization}]
set width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
make_outline $width $height
if {$die_width * $die_height > $die_limit} {
  utl::error FLW 5 [format "die %.1f um2 over the limit of %.0f um2" [expr {$die_width * $die_height}] $die_limit]
}
set banks [lattice_banks]

# trial settings, each with the value that the trials decided
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set scheme [setting COMPACT_SCHEME pairs]
set channel [setting COMPACT_CHANNEL 10.0]
puts "floorplan: scheme $scheme, channel $channel um"

set macro_master [[dict get $banks 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# macro rows
# Banks 0-3 (l[0] = 0) stand against the north edge and 4-7 against the
# south edge, so that only the interpolation's luma level crosses between
# the rows, and each row turns its read data pins (the lower 18 um of the
# west edge in the macro's own view) towards the band between the rows:
# the north row as N, the south row flipped as FS.
# pairs: banks 2k and 2k+1 (the s[0] pairs) face each other across one
#   shared pin channel, the even bank mirrored (FN in the north, S in the
#   south), and the two pairs of a row stand back to back.
# rows: every macro faces west with a channel of its own, as in the frozen
#   floorplan, but with the read data towards the band.
# A macro's y is set so that its pins lie on the M4 tracks in its orientation.
set m4 [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_origin [expr {double([lindex [$m4 getGridY] 0]) / $dbu}]
set m4_pitch [expr {double([lindex [$m4 getGridY] 1] - [lindex [$m4 getGridY] 0]) / $dbu}]
set pin_box [lindex [[lindex [[$macro_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

proc macro_y {wanted orientation direction} {
  global m4_origin m4_pitch pin_y macro_height
  set pin [expr {$orientation in {R0 MY} ? $pin_y : $macro_height - $pin_y}]
  set tracks [expr {($wanted + $pin - $m4_origin) / $m4_pitch}]
  set tracks [expr {$direction > 0 ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$m4_origin + $tracks * $m4_pitch - $pin}]
}

proc bank_orientation {index faces} {
  set north [expr {$index < 4}]
  if {$faces eq "west"} {
    return [expr {$north ? "R0" : "MX"}]
  }
  return [expr {$north ? "MY" : "R180"}]
}

# x of each bank's west edge within a row, from the row's west end, and the
# side that its pins face
set layout {}
switch $scheme {
  pairs {
    set row_width [expr {4 * $macro_width + 2 * $channel}]
    foreach slot {0 1 2 3} {
      set pair [expr {$slot / 2}]
      set x [expr {$pair * (2 * $macro_width + $channel) + ($slot % 2) * ($macro_width + $channel)}]
      lappend layout $slot $x [expr {$slot % 2 ? "west" : "east"}]
    }
  }
  rows {
    set row_width [expr {4 * ($macro_width + $channel)}]
    foreach slot {0 1 2 3} {
      lappend layout $slot [expr {$slot * ($macro_width + $channel) + $channel}] west
    }
  }
  default {
    utl::error FLW 6 "unknown macro scheme $scheme"
  }
}
# The row starts on the site grid; the macros within it take their offsets
# exactly, so that the pairs stand back to back without a sliver between.
set row_start [expr {round(($core_llx + $core_urx - $row_width) / 2 / $site_width) * $site_width}]

set channels {}
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  lassign [lrange $layout [expr {3 * ($index % 4)}] [expr {3 * ($index % 4) + 2}]] slot offset faces
  set orientation [bank_orientation $index $faces]
  set x [expr {$row_start + $offset}]
  if {$index < 4} {
    set y [macro_y [expr {$core_ury - $macro_height}] $orientation -1]
  } else {
    set y [macro_y $core_lly $orientation 1]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  # the pin channel beside the pin edge, once for a shared one
  set west [expr {$faces eq "west" ? $x - $channel : $x + $macro_width}]
  set key [format %.3f_%d $west [expr {$index < 4}]]
  if {![dict exists $channels $key]} {
    dict set channels $key [list $west $y [expr {$west + $channel}] [expr {$y + $macro_height}]]
  }
  puts [format "bank %d: %s at (%.3f, %.3f), pins %s" $index $orientation $x $y $faces]
}

place_taps

# pin channels, kept for the macro pins' wires, selects and hold buffers
dict for {key box} $channels {
  create_blockage -soft -region $box
}

# pins: the fabric and test ports end 1 um west of the south row
set south_west [expr {double([[[dict get $banks 4] getBBox] xMin]) / $dbu}]
foreach index {4 5 6 7} {
  set south_west [expr {min($south_west, double([[[dict get $banks $index] getBBox] xMin]) / $dbu)}]
}
dict for {key box} $channels {
  set south_west [expr {min($south_west, [lindex $box 0])}]
}
place_pins $south_west
place_clock_gates

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
