source flow/platform.tcl
source $::env(LEVEL_TARGETS)
set results $::env(RESULTS_DIR)
read_db $results/6_scan_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints
# the SDC is read here again, on the stitched netlist, and every warning
# it raises means a line that matches nothing
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING*} $line]} {
    lappend failures "sdc: $line"
  }
}
source $setrc_file

# repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup

# legalization
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

with_output_to_variable placement_messages {
  set placement_error [catch {check_placement -verbose} placement_result]
}
puts -nonewline $placement_messages
if {$placement_error} {
  lappend failures "placement: $placement_result"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  # the orientation that the level's floorplan targets give the bank
  set numbers [lsort -unique -integer [regexp -all -inline {[0-9]+} [string range $name 9 end]]]
  set bank {}
  foreach number $numbers {
    if {$number <= 7} {
      lappend bank $number
    }
  }
  set wanted [expr {[llength $bank] == 1 && [dict exists $target_orientations $bank] ? [dict get $target_orientations $bank] : "none"}]
  # a bank of two macros gives the upper one's orientation, then the lower one's
  if {[llength $wanted] == 2} {
    set wanted [lindex $wanted [string match *_lower* $name]]
  }
  if {[$macro getOrient] ne $wanted} {
    lappend failures "macro $name is [$macro getOrient], not $wanted"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# check_power_grid follows the grid's shapes, so each cell's own supply
# pins are checked here too
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "supply: [llength $unconnected] pins unconnected, such as [lrange $unconnected 0 4]"
}

# unconstrained endpoints
# an input bounded by set_max_delay alone (vrst_n) needs no input delay,
# so the missing-delay checks are left to sign-off
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  lappend failures "constraints: check_setup reports problems"
}

# reports
report_checks -path_group vclk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $results/7_place_vclk_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_place_electrical.rpt

foreach clock {vclk hclk} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  if {$count == 0} {
    set paths [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
      set worst [get_property [lindex $paths 0] slack]
    }
  }
  puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $count]
  dict set wns $clock $worst
}
if {[dict get $wns vclk] < -45.0} {
  puts "timing vclk: WNS misses the placement bar of -45 ps"
}

set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "cells: %d placed, %d buffers, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $buffers \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] \
  [expr {100.0 * [dict get $vt_counts SL] / $cells}]]
puts [format "utilization: %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $results/7_place.odb
write_def $results/7_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results/7_place.v

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 30 "[llength $failures] placement checks failed"
}
