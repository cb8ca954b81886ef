# repair and incremental route of the reset path ECO: the new gates' nets
# are routed globally, setup, slew and capacitance are repaired where they
# fail, each end short of the hold aim gets a buffer, and the touched nets
# are routed in detail, with antenna repair, then fill
source flow/eco_corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_edit.odb

set block [ord::get_db_block]
set failures {}

set ::clock_tree_built 1
read_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the layers of the layout flow: signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
# the clock tree stays as it is
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# the edited nets, routed globally
set file [open $results/2_edit_nets.txt]
set edited [split [string trim [read $file]] \n]
close $file
global_route -start_incremental
puts "route: [destroy_wires $edited] edited nets routed again"
global_route -end_incremental
estimate_parasitics -global_routing

# the reset port's paths at its budget, and the worst of each check
proc hrst_paths {stage} {
  set paths [find_timing_paths -from [get_ports hrst_n] -path_delay max -scenes ss -group_path_count 1000 \
               -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set ends {}
  foreach path [lrange $paths 0 5] {
    lappend ends "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  }
  puts "$stage hrst_n: worst setup $worst ps at SS over [llength $paths] ends; nearest: [join $ends {, }]"
  set outputs [find_timing_paths -from [get_ports hrst_n] -to [get_ports -filter "direction == output" ahb_*] \
                 -path_delay max -scenes ss -group_path_count 100]
  puts "$stage hrst_n: [llength $outputs] paths to AHB outputs"
}
timing_summary feco_routed_globally
hrst_paths feco_routed_globally

# repair
# Hold aims at 10 ps at FF in sign-off. On the ECO database the flow read
# ends up to 1.3 ps above sign-off (entry[350]/SI: 11.2 against 9.9 ps, its
# clock-to-output 1.2 ps slower in sign-off's extraction), so the unchanged
# ends are repaired to 12.5 ps on the extracted wires; the ends whose fan-in
# the ECO changed to 15 ps, as the derived levels' flows.
# A level that names FECO_HOLD_AIM repairs its unchanged ends to that aim
# instead, the aim of its own layout's hold ECO (the revision C0: 10 ps).
set eco_hold_margin 12.5
if {[info exists ::env(FECO_HOLD_AIM)]} {
  set eco_hold_margin $::env(FECO_HOLD_AIM)
}
set changed_margin 15
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_start_electrical.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set late [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
# ends whose fan-in the ECO changed aim at 15 ps, the rest at 11 ps
set changed_ends {}
foreach name $edited {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    dict set changed_ends [get_full_name $pin] 1
  }
  foreach port [get_ports -quiet -of_objects [get_nets -quiet $name]] {
    dict set changed_ends [get_full_name $port] 1
  }
}
set short {}
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $changed_margin] {
  set end [get_full_name [get_property $path endpoint]]
  set margin [expr {[dict exists $changed_ends $end] ? $changed_margin : $eco_hold_margin}]
  if {[get_property $path slack] < $margin} {
    lappend short $path
  }
}
puts "repair: $limits slew, capacitance and fanout violations, [llength $late] setup misses at SS, [llength $short] ends short of the hold aim at FF"

# Slew and capacitance are repaired with a margin on every run, since the
# global route's estimate read a new load on a weak start driver 65 ps
# under the slew that the routed wire gave (bejar_cvk_eco2, first run).
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
if {[llength $late]} {
  repair_timing -setup
}
set index 0
foreach path $short {
  set pin [get_property $path endpoint]
  puts [format "hold: %s at %.1f ps" [get_full_name $pin] [get_property $path slack]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name feco_hold_$index -net_name feco_hold_net_$index
  incr index
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "repair: [destroy_wires [dict keys $touched]] nets of repaired cells routed again"
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary feco_repaired

# detailed route of the touched nets, antennas, fill
detailed_route -output_drc $results/3_repair_drc.rpt
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations"
set antennas [check_antennas]
puts "antennas: $antennas violations"
if {$antennas} {
  repair_antennas
  detailed_route -output_drc $results/3_repair_drc.rpt
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas]
  puts "after antenna repair: $markers routing violations, $antennas antenna violations"
}
if {$markers > 0} {
  lappend failures "route: $markers violations, see 3_repair_drc.rpt"
}
if {$antennas > 0} {
  lappend failures "antennas: $antennas violations"
}

# slew, capacitance and hold on the routed wires
# A start gate that now drives a new gate far away can break the slew limit
# where the estimate read none (bejar_cvk_eco2: a full adder's SN output
# driving a new AND2 30 um away, 365 ps against 320); a buffer beside the
# driver then takes the new gates' pins. The global route's estimate also
# read hold at FF about 1 ps above the extracted wires, so the hold aims are
# judged again on them, and each end still short gets a buffer. The nets
# are routed again after each round.
set_extraction_rules_file $kit_dir/rcx_patterns.rules
proc routed_violators {results round} {
  extract_parasitics
  write_spef $results/3_routed_$round.spef
  foreach corner $::corners {
    read_spef -corner $corner $results/3_routed_$round.spef
  }
  report_check_types -max_slew -max_capacitance -violators > $results/3_routed_electrical_$round.rpt
  set pins {}
  set file [open $results/3_routed_electrical_$round.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}
proc short_holds {} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::changed_margin] {
    set end [get_full_name [get_property $path endpoint]]
    set margin [expr {[dict exists $::changed_ends $end] ? $::changed_margin : $::eco_hold_margin}]
    if {[get_property $path slack] < $margin} {
      lappend short $path
    }
  }
  return $short
}
proc inst_of_pin {pin} {
  set slash [string last / $pin]
  return [list [$::block findInst [string range $pin 0 [expr {$slash - 1}]]] [string range $pin [expr {$slash + 1}] end]]
}
for {set round 0} {$round < 3} {incr round} {
  set violators [routed_violators $results $round]
  set short [short_holds]
  puts "routed, round $round: [llength $violators] pins over their slew or capacitance limit, [llength $short] ends short of the hold aim at FF"
  if {![llength $violators] && ![llength $short]} {
    break
  }
  set nets {}
  foreach pin $violators {
    lassign [inst_of_pin $pin] inst mterm
    if {$inst eq "NULL"} {
      lappend failures "limits: no instance for the pin $pin"
      continue
    }
    dict set nets [[[$inst findITerm $mterm] getNet] getName] 1
  }
  global_route -start_incremental
  set rerouted {}
  set index 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[string match feco_* [[$iterm getInst] getName]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      lappend failures "limits: $name breaks its limit and has no new load to move"
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
      -buffer_name feco_drive_${round}_$index -net_name feco_drive_net_${round}_$index
    # the buffer is the new driver of the first load, whatever name it was given
    lassign [inst_of_pin [lindex $loads 0]] load mterm
    set load_net [[$load findITerm $mterm] getNet]
    set inst ""
    foreach iterm [$load_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || $inst eq $driver} {
      error "routed limits: no buffer in front of [lindex $loads 0]"
    }
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "routed limits: [$inst getName] beside [$driver getName] drives [join $loads {, }]"
    lappend rerouted $name [$load_net getName]
    incr index
  }
  foreach path $short {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    puts [format "routed hold: %s at %.1f ps" $end [get_property $path slack]]
    lassign [inst_of_pin $end] load mterm
    set old_net [[$load findITerm $mterm] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name feco_routed_hold_${round}_$index -net_name feco_routed_hold_net_${round}_$index
    set new_net [[$load findITerm $mterm] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [$load getLocation] x y
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
    lappend rerouted [$old_net getName] [$new_net getName]
    incr index
  }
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
  destroy_wires $rerouted
  global_route -end_incremental
  detailed_route -output_drc $results/3_repair_drc.rpt
  set markers [detailed_route_num_drvs]
  puts "detailed route after round $round: $markers violations"
}
if {$round == 3} {
  lappend failures "limits or hold: still short after three rounds of buffers"
}
if {$markers > 0} {
  lappend failures "route: $markers violations after the limit repair, see 3_repair_drc.rpt"
}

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

# the start database's instances against this one
set kept 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  } else {
    incr kept
  }
}
puts "repair: $kept instances of the edited database kept, $resized resized, $moved moved"

write_db $results/3_repair.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 83 "[llength $failures] repair checks failed"
}
