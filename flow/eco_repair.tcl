source flow/eco_corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_kit.odb

set block [ord::get_db_block]
set failures {}

set ::clock_tree_built 1
read_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the frozen cells
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# parasitics of the routed wires at the new capacitance
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics
write_spef $results/3_start.spef
foreach corner $corners {
  read_spef -corner $corner $results/3_start.spef
}
set summary [timing_summary eco_start]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_start_electrical.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco start: $limits slew, capacitance and fanout violations"

# The ECO keeps 10 ps of hold at FF, since flat timing at the top reads
# hold inside a block a few ps worse than the block alone.
set eco_hold_margin 10
set short_holds [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_margin]
set late_setups [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
puts "eco start: [llength $late_setups] setup misses at SS, [llength $short_holds] ends under $eco_hold_margin ps of hold at FF"
if {$limits + [llength $short_holds] + [llength $late_setups] == 0} {
  puts "repair: every check is met with its margin at the new capacitance, so no cell is changed"
  write_db $results/3_repair.odb
  exit
}

# repair
# Fillers make room for new and larger cells. Unchanged cells are locked
# while the changed ones are legalized, so that only these move.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup

# Each end that is short of the hold margin gets one buffer in front of it.
# The general hold repair pads whole fan-in cones and changed about 700
# cells for 13 ends.
set index 0
foreach path $short_holds {
  set pin [get_property $path endpoint]
  puts [format "hold: %s at %.1f ps" [get_full_name $pin] [get_property $path slack]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 2]
  }
}
puts "repair: [llength $changed] cells added or resized"

# wires of the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    lassign [dict get $frozen $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $results/3_repair_drc.rpt
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations"
if {$markers > 0} {
  lappend failures "route: $markers violations, see 3_repair_drc.rpt"
}

# fill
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

write_db $results/3_repair.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 81 "[llength $failures] repair checks failed"
}
