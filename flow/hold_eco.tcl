source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/9_route.odb

set block [ord::get_db_block]
set failures {}

set ::clock_tree_built 1
set removal [expr {[info exists ::env(HOLD_ECO_REMOVE)] && $::env(HOLD_ECO_REMOVE) eq "1"}]

# With HOLD_ECO_REMOVE the shift mode is timed beside the flow's constraints.
# Reading a second mode drops the constraints of an unnamed first one, so the
# flow's constraints then go into a mode named func.
if {$removal} {
  set_mode func
}
read_constraints
if {$removal} {
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $::env(SDC_FILE)
  unset ::SIGNOFF_MODE
  define_scene shift_ff -mode shift -liberty [kit_liberty ff]
  set_scene ff
}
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

# HOLD_ECO_PORT_AIM raises the aim of paths from input ports, whose
# external delay the flow takes from its own mean clock arrival
set port_aim $hold_aim
if {[info exists ::env(HOLD_ECO_PORT_AIM)]} {
  set port_aim $::env(HOLD_ECO_PORT_AIM)
}

proc path_aim {path aim} {
  if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
    return [expr {max($aim, $::port_aim)}]
  }
  return $aim
}

proc short_holds {aim} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {max($aim, $::port_aim)}]] {
    if {[get_property $path slack] < [path_aim $path $aim]} {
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

# hold cells that the routed wires no longer need
# A cell of the hold repair is taken out where every end behind it keeps the
# aim and a guard at FF in both modes without the cell's own delay. The guard
# covers the wire that is routed again in its place. The delays of the cells
# already taken out are charged to the ends that they feed, so that two cells
# in series do not both count the same slack.
if {$removal} {
  extracted $results removal
  read_spef -corner shift_ff $results/9_hold_removal.spef
  set removal_guard 2.0

  # each cell's ends and its delay on the worst path to each
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name] || ![get_property $cell is_buffer] || [[$block findInst $name] isDoNotTouch]} {
      continue
    }
    set input [get_full_name [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set output_name [get_full_name $output]
    set ends {}
    foreach scene {ff shift_ff} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -through $output -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set entry ""
        set leave ""
        foreach point [get_property $path points] {
          set pin [get_full_name [get_property $point pin]]
          if {$pin eq $input} {
            set entry [get_property $point arrival]
          } elseif {$pin eq $output_name} {
            set leave [get_property $point arrival]
          }
        }
        if {$entry ne "" && $leave ne ""} {
          lappend ends [list $scene [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [expr {$leave - $entry}] [path_aim $path $hold_aim]]
        }
      }
    }
    if {[lsearch -index 0 $ends ff] >= 0} {
      set alone [tcl::mathfunc::min {*}[lmap end $ends {expr {[lindex $end 2] - [lindex $end 3]}}]]
      lappend candidates [list $name $alone $ends]
    }
  }

  # cells out, most slack first
  set charged [dict create]
  set removed {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name alone ends
    set worst ""
    foreach end $ends {
      lassign $end scene pin slack delay end_aim
      set left [expr {$slack - $delay - $end_aim + $hold_aim}]
      if {[dict exists $charged [list $scene $pin]]} {
        set left [expr {$left - [dict get $charged [list $scene $pin]]}]
      }
      if {$worst eq "" || $left < $worst} {
        set worst $left
      }
    }
    if {$worst < $hold_aim + $removal_guard} {
      continue
    }
    foreach end $ends {
      lassign $end scene pin slack delay end_aim
      set key [list $scene $pin]
      dict set charged $key [expr {([dict exists $charged $key] ? [dict get $charged $key] : 0.0) + $delay}]
    }
    set pins [lsort -unique [lmap end $ends {lindex $end 1}]]
    set kinds [lsort -unique [lmap pin $pins {
      set pin_name [lindex [split $pin /] end]
      expr {$pin_name in {D SI} ? $pin_name : "other"}
    }]]
    lappend removed [list $name [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "other"}] $pins $worst]
  }

  set listing [open $results/9_hold_removed.txt w]
  puts $listing "cell\tmaster\tends\tslack_without_ps"
  foreach entry $removed {
    lassign $entry name kind pins worst
    puts $listing [join [list $name [[[$block findInst $name] getMaster] getName] [join $pins ,] [format %.2f $worst]] \t]
  }
  close $listing

  # remove_buffers without a list takes out every buffer of the design, so it
  # is only called with the cells found here
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  set removed_names [lmap entry $removed {lindex $entry 0}]
  if {[llength $removed_names]} {
    set doomed [get_cells $removed_names]
    if {[llength $doomed] != [llength $removed_names]} {
      error "hold eco: [llength $doomed] of the [llength $removed_names] hold cells to remove were found"
    }
    set touched {}
    foreach name $removed_names {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend touched [$net getName]
        }
      }
    }
    global_route -start_incremental
    remove_buffers $doomed
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/9_hold_drc.rpt
    set markers [detailed_route_num_drvs]
    puts "detailed route after removal: $markers violations"
  }
  set counts {D 0 SI 0 other 0}
  foreach entry $removed {
    dict incr counts [lindex $entry 1]
  }
  puts [format "hold eco: %d hold cells removed (D %d, SI %d%s)" [llength $removed] [dict get $counts D] \
    [dict get $counts SI] [expr {[dict get $counts other] ? ", other [dict get $counts other]" : ""}]]
}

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

# both modes after removal
# The rounds buffer the short ends of the flow's constraints alone, so the
# shift mode is checked on the last extraction here.
if {$removal && $round < 3} {
  read_spef -corner shift_ff $results/9_hold_$round.spef
  set worst {}
  foreach scene {ff shift_ff} {
    set paths [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1]
    lappend worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  }
  puts [format "hold eco: worst hold slack at FF after removal %.1f ps in func, %.1f ps in shift" {*}$worst]
  set shift_short 0
  foreach path [find_timing_paths -path_delay min -scenes shift_ff -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {max($hold_aim, $port_aim)}]] {
    if {[get_property $path slack] < [path_aim $path $hold_aim]} {
      puts [format "hold eco: shift mode, %s at %.1f ps" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      incr shift_short
    }
  }
  if {$shift_short} {
    lappend failures "hold eco: $shift_short ends short of $hold_aim ps at FF in the shift mode after removal"
  }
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

# with removal, the removed hold cells alone are gone
if {$removal} {
  puts "hold eco: $added buffers re-added after removal"
  set removed_set [dict create]
  foreach name $removed_names {
    dict set removed_set $name 1
  }
  set lost {}
  dict for {name _} $present {
    if {[$block findInst $name] eq "NULL" && ![dict exists $removed_set $name]} {
      lappend lost $name
    }
  }
  foreach name $removed_names {
    if {[$block findInst $name] ne "NULL"} {
      lappend failures "hold eco: $name is still placed after its removal"
    }
  }
  if {[llength $lost]} {
    lappend failures "hold eco: [llength $lost] start cells other than the removed hold cells are gone, such as\
      [lindex $lost 0]"
  }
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
