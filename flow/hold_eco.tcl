source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/9_route.odb

set block [ord::get_db_block]
set failures {}

set ::clock_tree_built 1
read_constraints
source $setrc_file
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Hold is repaired once more on the detailed routes. The placement-era
# margin leaves a few ends short of the aim after detailed routing, and a
# buffer at each of these costs less than a wider margin on every path.
set hold_aim $::env(HOLD_ECO_AIM)
set hold_cell BUFx2_ASAP7_75t_L
if {[info exists ::env(HOLD_ECO_CELL)]} {
  set hold_cell $::env(HOLD_ECO_CELL)
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

proc extracted {results round} {
  extract_parasitics
  write_spef $results/9_hold_$round.spef
  foreach corner $::corners {
    read_spef -corner $corner $results/9_hold_$round.spef
  }
}

proc short_holds {aim} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $aim] {
    if {[get_property $path slack] < $aim} {
      lappend short $path
    }
  }
  return $short
}

proc inst_of_pin {pin} {
  set slash [string last / $pin]
  return [list [$::block findInst [string range $pin 0 [expr {$slash - 1}]]] [string range $pin [expr {$slash + 1}] end]]
}

set_extraction_rules_file $rules_file
remove_fillers
set markers 0
for {set round 0} {$round < 3} {incr round} {
  extracted $results $round
  set short [short_holds $hold_aim]
  puts "hold eco, round $round: [llength $short] ends short of $hold_aim ps at FF"
  timing_summary hold_eco_$round
  if {![llength $short]} {
    break
  }

  # a buffer beside each short end's register
  global_route -start_incremental
  set rerouted {}
  set index 0
  foreach path $short {
    set end [get_full_name [get_property $path endpoint]]
    puts [format "hold eco: %s at %.1f ps" $end [get_property $path slack]]
    lassign [inst_of_pin $end] load mterm
    if {$load eq "NULL"} {
      lappend failures "hold eco: no instance for the end $end"
      continue
    }
    set old_net [[$load findITerm $mterm] getNet]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_property $path endpoint] \
      -buffer_name hold_eco_${round}_$index -net_name hold_eco_net_${round}_$index
    set new_net [[$load findITerm $mterm] getNet]
    set buffer NULL
    foreach iterm [$new_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || [dict exists $start [$buffer getName]]} {
      error "hold eco: no new buffer in front of $end"
    }
    lassign [$load getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend rerouted $old_net $new_net
    incr index
  }

  # only the new buffers move
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $start $name] 2]
    }
  }
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/9_hold_drc.rpt
  set markers [detailed_route_num_drvs]
  puts "detailed route after round $round: $markers violations"
}
if {$round == 3} {
  lappend failures "hold eco: ends still short of $hold_aim ps after three rounds"
}
if {$markers > 0} {
  lappend failures "route: $markers violations, see 9_hold_drc.rpt"
}

# the start cells stay, only buffers are added
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      incr moved
    }
  }
}
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold_eco_*]]
puts "hold eco: $added buffers added, $moved start cells moved or resized"
if {$moved} {
  lappend failures "hold eco: $moved start cells moved or resized"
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

write_db $results/9_hold.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 65 "[llength $failures] hold eco checks failed"
}
