set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# OpenROAD can't open the router's database format, so a DEF is taken with
# the kit's LEFs, as sign-off does. A Verilog netlist is linked under the
# top that HANDOFF_TOP names and timed with the SPEF alone.
set database $::env(HANDOFF_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $::env(HANDOFF_TOP)
  } else {
    read_def $database
  }
}

# project constraints in one mode
# The port budgets are set from the built tree, and the SPEF is read again
# after them because a load set after parasitics is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC_FILE)
read_spef $spef

# registers and their clocks
set port_clock hclk
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] {}
}
set clock_pins [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set name [get_full_name [$pin instance]]
      dict lappend registers $name "[get_name $clock] $edge"
      dict set clock_pins $name $pin
    }
  }
}

# registers on the AHB port paths
# A register counts when a timing path from an AHB input or hrst_n ends at
# one of its pins, or a path to an AHB output starts at it. A path into a
# clock gate's enable ends at the gate, so a register behind a gate counts
# only by its own pins.
proc port_path_registers {pins ends} {
  global registers
  upvar $ends other_ends
  set names {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      lappend names $name
    } else {
      dict set other_ends [get_full_name $pin] {}
    }
  }
  return [lsort -unique $names]
}

set other_ends [dict create]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set classes [dict create]
dict set classes "capture AHB input" [port_path_registers [get_fanout -from $ahb_inputs -endpoints_only -flat] other_ends]
dict set classes "capture hrst_n" [port_path_registers [get_fanout -from [get_ports hrst_n] -endpoints_only -flat] other_ends]
dict set classes "launch AHB output" [port_path_registers [get_fanin -to $ahb_outputs -startpoints_only -flat] other_ends]
set union [lsort -unique [concat {*}[dict values $classes]]]

# clocks of the port registers
# A register that no clock reaches would drop out of the figure unseen, so
# it fails the script.
proc on_port_clock {name} {
  global registers port_clock
  expr {"$port_clock rise" in [dict get $registers $name]}
}

set unclocked {}
set other_clocks [dict create]
foreach name $union {
  set clocks [dict get $registers $name]
  if {$clocks eq {}} {
    lappend unclocked $name
  } elseif {"$port_clock fall" in $clocks} {
    error "$name takes the falling edge of $port_clock, which the figure does not handle"
  } elseif {![on_port_clock $name]} {
    dict incr other_clocks [lindex $clocks 0 0]
  }
}
if {$unclocked ne {}} {
  error "no clock reaches [llength $unclocked] of the registers on the AHB port paths: [join [lrange $unclocked 0 9] {, }]"
}
set port_registers [lmap name $union { expr {[on_port_clock $name] ? $name : [continue]} }]
if {$port_registers eq {}} {
  error "no $port_clock register on the AHB port paths"
}

# clock path through a cell other than a buffer or an inverter
proc gated {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq {}} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# arrival at a register
# The figure takes the middle of the early and the late arrival, which the
# constraints' derates set apart.
proc register_arrival {name clock} {
  global clock_pins
  set pin [dict get $clock_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set period [get_property [get_clocks $clock] period]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > $period} {
    error "$name has no $clock arrival within a period at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set register_arrival [dict create]
set gated_count 0
foreach name $port_registers {
  dict set register_arrival $name [register_arrival $name $port_clock]
  incr gated_count [gated [dict get $clock_pins $name]]
}
set sum 0.0
set earliest [lindex $port_registers 0]
set latest $earliest
dict for {name arrival} $register_arrival {
  set sum [expr {$sum + $arrival}]
  if {$arrival < [dict get $register_arrival $earliest]} {
    set earliest $name
  }
  if {$arrival > [dict get $register_arrival $latest]} {
    set latest $name
  }
}
set count [dict size $register_arrival]
set mean [expr {$sum / $count}]
set low [dict get $register_arrival $earliest]
set high [dict get $register_arrival $latest]
set from_mean [expr {max($high - $mean, $mean - $low)}]

set time_unit [sta::unit_scale_abbrev_suffix time]
set label "$mode mode"
if {[info exists ::env(ARRIVAL_CORNER)]} {
  append label ", $::env(ARRIVAL_CORNER)"
}
set counts [dict map {class names} $classes {
  llength [lmap name $names { expr {[on_port_clock $name] ? $name : [continue]} }]
}]
set elsewhere [join [lmap {clock number} $other_clocks { format "%d on %s" $number $clock }] ", "]
puts "$port_clock port registers, $label: [join [lmap {class number} $counts { format "%s %d" $class $number }] {, }],\
union $count ($gated_count behind clock gates)[expr {$elsewhere ne {} ? "; $elsewhere" : ""}]"
if {[dict size $other_ends] > 0} {
  puts "the AHB port paths also end at [dict size $other_ends] pins off registers, such as [lindex [dict keys $other_ends] 0]"
}
puts [format "%s arrival at the port registers, %s: mean %.2f %s, skew %.2f %s from %.2f at %s to %.2f at %s, at most %.2f %s from the mean" \
  $port_clock $label $mean $time_unit [expr {$high - $low}] $time_unit $low $earliest $high $latest $from_mean $time_unit]

if {[info exists ::env(ARRIVAL_REGISTERS)]} {
  set file [open $::env(ARRIVAL_REGISTERS) w]
  puts $file [join [concat register [dict keys $classes] arrival_$time_unit] \t]
  dict for {name arrival} $register_arrival {
    set row [list $name]
    dict for {class names} $classes {
      lappend row [expr {$name in $names}]
    }
    puts $file [join [concat $row [format %.3f $arrival]] \t]
  }
  close $file
}

# port register groups
# The pixel and key groups take vclk, the AHB groups split the hclk port
# registers by direction, with hrst_n among the inputs. Each group keeps the
# registers on the rising edge of its clock, and fails the script as the
# figure above does on an unclocked register or when it is empty.
# They are taken for the own check alone (ARRIVAL_GROUPS set): the hand-off
# runs the figure in shift mode too, where the released levels' root gates
# pass no edge in the timer and the vclk groups would have no arrival.
if {[info exists ::env(ARRIVAL_GROUPS)]} {
  set pixel_ends [dict create]
  set key_ends [dict create]
  set pixel_inputs [get_ports -filter "direction == input" pix_*]
  set key_outputs [get_ports -filter "direction == output" key_*]
  set groups [list \
    pixel_input vclk "pixel input" [port_path_registers [get_fanout -from $pixel_inputs -endpoints_only -flat] pixel_ends] \
    key_output vclk "key output" [port_path_registers [get_fanin -to $key_outputs -startpoints_only -flat] key_ends] \
    ahb_input hclk "AHB input" [lsort -unique [concat [dict get $classes "capture AHB input"] [dict get $classes "capture hrst_n"]]] \
    ahb_output hclk "AHB output" [dict get $classes "launch AHB output"]]

  set group_rows {}
  foreach {group clock title names} $groups {
    set unclocked {}
    set members {}
    set elsewhere [dict create]
    foreach name $names {
      set clocks [dict get $registers $name]
      if {$clocks eq {}} {
        lappend unclocked $name
      } elseif {"$clock fall" in $clocks} {
        error "$name takes the falling edge of $clock, which the figure does not handle"
      } elseif {"$clock rise" in $clocks} {
        lappend members $name
      } else {
        dict incr elsewhere [lindex $clocks 0 0]
      }
    }
    if {$unclocked ne {}} {
      error "no clock reaches [llength $unclocked] of the $title registers: [join [lrange $unclocked 0 9] {, }]"
    }
    if {$members eq {}} {
      error "no $clock register on the $title paths"
    }

    set group_arrivals [lmap name $members { register_arrival $name $clock }]
    set mean [expr {[tcl::mathop::+ {*}$group_arrivals] / [llength $group_arrivals]}]
    set low [tcl::mathfunc::min {*}$group_arrivals]
    set high [tcl::mathfunc::max {*}$group_arrivals]
    set others [join [lmap {other number} $elsewhere { format "%d on %s" $number $other }] ", "]
    puts [format "%s arrival at the %s registers, %s: %d registers, mean %.2f %s, from %.2f to %.2f %s%s" \
      $clock $title $label [llength $members] $mean $time_unit $low $high $time_unit [expr {$others ne {} ? "; $others" : ""}]]
    lappend group_rows [list $group $clock [llength $members] [format %.3f $mean] [format %.3f $low] [format %.3f $high]]
  }
  foreach {title ends} [list "pixel input" $pixel_ends "key output" $key_ends] {
    if {[dict size $ends] > 0} {
      puts "the $title paths also end at [dict size $ends] pins off registers, such as [lindex [dict keys $ends] 0]"
    }
  }

  set file [open $::env(ARRIVAL_GROUPS) w]
  puts $file [join [list group clock count mean_$time_unit min_$time_unit max_$time_unit] \t]
  foreach row $group_rows {
    puts $file [join $row \t]
  }
  close $file
}

# mean clock arrival at the registers
# The port budgets of the signed-off constraints count from this mean, so
# the hand-off takes it rather than the figure above.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival <= 0.0} {
    error "$name has no arrival at its registers, so its budgets can't be moved to the port"
  }
  dict set arrivals $name [format %.4f $arrival]
}
set file [open $::env(HANDOFF_ARRIVAL) w]
dict for {name arrival} $arrivals {
  puts $file "$name $arrival"
}
close $file
puts "mean clock arrival, $mode mode: $arrivals"
