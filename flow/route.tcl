source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/8_cts.odb

set failures {}

set ::clock_tree_built 1
read_constraints
source $setrc_file
set_wire_rc -clock -layer M5

# global route
# it stops with an error where overflow is left
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/9_route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary repaired

# antennas
# the kit's LEF has no diode cell, so only bridges on upper layers can
# mend a violation
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $results/9_route_drc.rpt
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations"
if {$markers > 0} {
  lappend failures "route: $markers violations, see 9_route_drc.rpt"
}

# fill
# each gap takes fillers of the threshold voltage of the cells beside it
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

with_output_to_variable placement_messages {
  set placement_error [catch {check_placement -verbose} placement_result]
}
puts -nonewline $placement_messages
if {$placement_error} {
  lappend failures "placement: $placement_result"
}

write_db $results/9_route.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 60 "[llength $failures] routing checks failed"
}
