source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
# a level with a hold ECO on its detailed routes takes that database
if {[info exists ::env(HOLD_ECO_AIM)]} {
  read_db $results/9_hold.odb
} else {
  read_db $results/9_route.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set ::clock_tree_built 1
read_constraints
source $setrc_file

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# layout files
# they are written ahead of extraction, which drops the router's patches
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${cell}_ASAP7_75t_$vt
  }
}
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v
write_verilog -include_pwr_gnd $results/final_physical.v

# design rules
drt::check_drc -output_file $results/final_drc.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  lappend failures "design rules: the check left no markers to count"
} else {
  set markers [$category getMarkerCount]
  puts "design rules: $markers violations"
  if {$markers} {
    lappend failures "design rules: $markers violations, see final_drc.rpt"
  }
}
set opens [check_wiring]
if {$opens} {
  lappend failures "wiring: $opens faults"
}

# parasitics
# the kit has one set of extraction rules, so both corners read the same file
set_extraction_rules_file $rules_file
extract_parasitics
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# timing
set summary [timing_summary final]
foreach line $summary {
  if {[regexp {WNS (-[0-9.]+)} $line]} {
    lappend failures "timing: $line"
  }
}
report_checks -path_delay max -group_path_count 5 -scenes ss -fields {slew cap fanout} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -fields {slew cap fanout} -digits 1 > $results/final_hold.rpt
foreach corner $corners {
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}

# limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "limits: $limits slew, capacitance and fanout violations"
if {$limits} {
  lappend failures "limits: $limits violations, see final_electrical.rpt"
}

# wires and area
report_wire_length -summary
report_design_area

set cells 0
set vt_counts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $physical_cells} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $cells \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] \
  [expr {100.0 * [dict get $vt_counts SL] / $cells}]]
puts [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 70 "[llength $failures] final checks failed"
}
