# floorplan of the derivative with sixteen 32-bit lattice macros
# The outline and pins are C0's. Each bank's two macros face each other
# across one pin channel: see the plan, section "Lattice in 32-bit macros".
source flow/floorplan_common.tcl

# outline, as for the compact derivative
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

# lattice macros by bank and half
set lattice_master [[ord::get_db] findMaster $::env(LATTICE_MACRO)]
set halves {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getMaster] ne $lattice_master || ![regexp {^u_lattice[./]u_bank([0-7])_(lower|upper)[./]} $name -> bank half]} {
    utl::error FLW 7 "macro $name is no lattice half"
  }
  dict set halves $bank $half $inst
}
if {[dict size $halves] != 8 || [llength $macros] != 16} {
  utl::error FLW 8 "expected the halves of banks 0 to 7 as the only macros, found [llength $macros] macros"
}

set macro_width [expr {double([$lattice_master getWidth]) / $dbu}]
set macro_height [expr {double([$lattice_master getHeight]) / $dbu}]

# pin channel
# Rows in a channel lose the 1 um tap halo on each side. The core grid's M5
# straps alternate VDD and VSS every 2.7 um, so a row must be at least one
# strap pitch of 5.4 um plus a strap's width wide to be crossed by both
# supplies at any phase: 7.52 um, rounded up to whole sites.
set strap_pitch 5.4
set strap_width 0.12
set tap_halo 1.0
set channel [expr {ceil(($strap_pitch + $strap_width + 2 * $tap_halo) / $site_width - 1e-6) * $site_width}]
set bank_width [expr {2 * $macro_width + $channel}]
set row_width [expr {4 * $bank_width}]

# C0's rows start where its south pins end, 1 um east of them
set c0_row_width [expr {4 * 16.72 + 2 * 10.0}]
set row_start [expr {round(($core_llx + $core_urx - $c0_row_width) / 2 / $site_width) * $site_width}]
set east_strip [expr {$core_urx - $row_start - $row_width}]
puts [format "floorplan: channel %.3f um, banks %.3f um, rows %.3f to %.3f um, east strip %.3f um" \
  $channel $bank_width $row_start [expr {$row_start + $row_width}] $east_strip]

# macro y on the M4 tracks of its pins, as in the compact floorplan
set m4 [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_origin [expr {double([lindex [$m4 getGridY] 0]) / $dbu}]
set m4_pitch [expr {double([lindex [$m4 getGridY] 1] - [lindex [$m4 getGridY] 0]) / $dbu}]
set pin_box [lindex [[lindex [[$lattice_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

proc macro_y {wanted orientation direction} {
  global m4_origin m4_pitch pin_y macro_height
  set pin [expr {$orientation in {R0 MY} ? $pin_y : $macro_height - $pin_y}]
  set tracks [expr {($wanted + $pin - $m4_origin) / $m4_pitch}]
  set tracks [expr {$direction > 0 ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$m4_origin + $tracks * $m4_pitch - $pin}]
}

# banks 0-3 (l[0] = 0) in the north row and 4-7 in the south, in bank order
# from west to east, so that banks differing in s[0] stand side by side;
# the upper macro west of its channel with its pins east, the lower one east
# of it with its pins west, read data towards the band between the rows
set channels {}
foreach bank [lsort -integer [dict keys $halves]] {
  set north [expr {$bank < 4}]
  set bank_x [expr {$row_start + ($bank % 4) * $bank_width}]
  foreach half {upper lower} {
    set inst [dict get $halves $bank $half]
    if {$half eq "upper"} {
      set x $bank_x
      set orientation [expr {$north ? "MY" : "R180"}]
    } else {
      set x [expr {$bank_x + $macro_width + $channel}]
      set orientation [expr {$north ? "R0" : "MX"}]
    }
    if {$north} {
      set y [macro_y [expr {$core_ury - $macro_height}] $orientation -1]
    } else {
      set y [macro_y $core_lly $orientation 1]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d %s: %s at (%.3f, %.3f)" $bank $half $orientation $x $y]
  }
  set west [expr {$bank_x + $macro_width}]
  dict set channels $bank [list $west $y [expr {$west + $channel}] [expr {$y + $macro_height}]]
}

place_taps

# pin channels, kept for the macro pins' wires, the selects and hold cells
# Left open, the placer filled them with about 1,300 unrelated flip-flops,
# whose clock leaves along eight narrow strips took 120 more tree buffers
# and 0.54 mW more at full load than C0's tree.
dict for {bank box} $channels {
  create_blockage -soft -region $box
}

# supplies of the channel rows, from the core grid's M5 straps (flow/pdn.tcl:
# VDD at 0.3 um from the core's west edge and every 5.4 um, VSS 2.7 um after)
dict for {bank box} $channels {
  lassign $box west south east north
  set row_west [expr {$west + $tap_halo}]
  set row_east [expr {$east - $tap_halo}]
  set supplies {}
  foreach {net offset} {VDD 0.3 VSS 3.0} {
    set first [expr {$core_llx + $offset + ceil(($row_west - $core_llx - $offset) / $strap_pitch) * $strap_pitch}]
    if {$first + $strap_width <= $row_east} {
      lappend supplies $net [format %.3f $first]
    }
  }
  if {[llength $supplies] != 4} {
    utl::error FLW 9 [format "channel of bank %d (%.3f to %.3f um) is crossed only by %s" $bank $row_west $row_east $supplies]
  }
  puts [format "channel of bank %d: rows %.3f to %.3f um, straps %s" $bank $row_west $row_east $supplies]
}

# pins exactly as C0's: the fabric and test ports end 1 um west of the rows
place_pins $row_start
place_clock_gates

# The root gates' outputs carry the gated vclk branches of about 1,500
# sinks each until the tree is built, and the registers of their enables
# crowd beside them, which overflowed M2 there at the placement judgement.
# A partial blockage keeps the cells east of the gates at half density.
set gate_box {}
set vclk_net [[$block findBTerm vclk] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $vclk_net} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set gate_box [expr {[llength $gate_box] ? [list [expr {min([lindex $gate_box 0], [lindex $corners 0])}] \
      [expr {min([lindex $gate_box 1], [lindex $corners 1])}] [expr {max([lindex $gate_box 2], [lindex $corners 2])}] \
      [expr {max([lindex $gate_box 3], [lindex $corners 3])}]] : $corners}]
  }
}
lassign $gate_box gate_llx gate_lly gate_urx gate_ury
set gate_region [list [expr {double($gate_urx) / $dbu}] [expr {double($gate_lly) / $dbu - 2 * $row_height}] \
  [expr {double($gate_urx) / $dbu + 5.0}] [expr {double($gate_ury) / $dbu + 2 * $row_height}]]
create_blockage -region $gate_region -max_density 50
puts [format "root gates: partial blockage at 50%% over (%.3f %.3f) (%.3f %.3f)" {*}$gate_region]

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
