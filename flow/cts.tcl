source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/7_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

read_constraints
source $setrc_file

# the root gates take vclk at its port; the gates of the hclk registers
# take hclk at its port
set root_gates {}
set hclk_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq [[$block findBTerm vclk] getNet]} {
    lappend root_gates $gate
  } elseif {$clock_net eq [[$block findBTerm hclk] getNet]} {
    lappend hclk_gates $gate
  } else {
    lappend failures "clock gate [$gate getName] takes its clock from [$clock_net getName]"
  }
}

# each hclk gate stays within 15 um of the centre of its registers
set gated_registers {}
foreach gate $hclk_gates {
  set sum_x 0.0
  set sum_y 0.0
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend registers [$iterm getInst]
      dict set gated_registers [string map {\\ {}} [[$iterm getInst] getName]] 1
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
    }
  }
  set box [$gate getBBox]
  set count [llength $registers]
  set distance [expr {(abs([$box xCenter] - $sum_x / $count) + abs([$box yCenter] - $sum_y / $count)) / double($dbu)}]
  puts [format "hclk gate %s: %d registers, %.1f um from their centre" [$gate getName] $count $distance]
  if {$distance > 15.0} {
    lappend failures [format "clock gate %s lies %.1f um from the centre of its registers" [$gate getName] $distance]
  }
}

# The hclk gates keep their size: a larger gate draws more on every hclk
# edge, while buffers behind it switch only when it opens.
foreach gate $hclk_gates {
  $gate setDoNotTouch 1
}

# the platform's clock wire is that of a thin layer, and the tree is
# routed on M5 and above
set_wire_rc -clock -layer M5

# port buffers
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
timing_summary placed

# clock tree
# Skew is bounded, or the tree builder spends it on timing. The three root
# gates keep their single copies beside the port.
set_cts_config -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 30 -no_gate_clones
report_cts

# a level that names clocks in CLOCK_TRUNK_SLVT takes their root buffer and
# the buffers that it drives in SLVT, which moves every sink's arrival
# earlier by the same amount and leaves the skew as built
if {[info exists ::env(CLOCK_TRUNK_SLVT)]} {
  foreach clock $::env(CLOCK_TRUNK_SLVT) {
    set root [$block findInst clkbuf_0_$clock]
    if {$root eq "NULL"} {
      utl::error FLW 51 "no root buffer clkbuf_0_$clock"
    }
    set trunk [list $root]
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend trunk [$iterm getInst]
      }
    }
    foreach buffer $trunk {
      set slvt [regsub {_L$} [[$buffer getMaster] getName] _SL]
      $buffer swapMaster [[ord::get_db] findMaster $slvt]
      puts "clock trunk [$buffer getName]: $slvt"
    }
  }
}

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
timing_summary tree

# scan chain order by clock arrival, for a level that names the window
if {[info exists ::env(SCAN_WINDOW)]} {
  source flow/scan_reorder.tcl
  estimate_parasitics -placement
  timing_summary reordered
}

# repair
repair_design
estimate_parasitics -placement
repair_timing -setup
repair_hold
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

# root gates stay within 20 um of the vclk port
set port_box [[$block findBTerm vclk] getBBox]
foreach gate $root_gates {
  set box [$gate getBBox]
  set distance [expr {(abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])) / double($dbu)}]
  puts [format "clock gate %s: %.1f um from vclk" [$gate getName] $distance]
  if {$distance > 20.0} {
    lappend failures [format "clock gate %s lies %.1f um from vclk" [$gate getName] $distance]
  }
}

# every port and root gate output of a clock drives the tree, not its sinks
proc clock_driver_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# An hclk gate may drive its few registers itself, since its branch is
# balanced as a whole and its output is held to the clock slew limit.
foreach clock {vclk hclk} {
  set roots [list [[$block findBTerm $clock] getNet]]
  foreach gate $root_gates {
    lappend roots [[$gate findITerm GCLK] getNet]
  }
  foreach net $roots {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_driver_input [$iterm getInst]] ne $iterm} {
        lappend failures "clock net [$net getName] drives [[$iterm getInst] getName] without a tree"
      }
    }
  }
}

# macros take the lattice clock through exactly one inversion
set macro_names {}
set macro_latencies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set inversions 0
  set source ""
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set source [$driver_inst getName]
      break
    }
    if {[set input [clock_driver_input $driver_inst]] eq "NULL"} {
      break
    }
    if {[regexp {^(INV|CKINV)} [[$driver_inst getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  if {$source ne "u_gate_lat.u_cell" || $inversions != 1} {
    lappend failures "macro [$inst getName] is clocked from '$source' through $inversions inversions"
  }
  lappend macro_names [$inst getName]
  set pin [get_pins [$inst getName]/clk]
  lappend macro_latencies [get_property $pin arrival_max_fall]
}

# skew among the macros and among the registers
set register_latencies {}
foreach pin [all_registers -clock vclk -edge_triggered -clock_pins] {
  if {[get_full_name [get_property $pin instance]] ni $macro_names} {
    lappend register_latencies [get_property $pin arrival_max_rise]
  }
}
foreach {kind latencies} [list macros $macro_latencies registers $register_latencies] {
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts [format "vclk %s: %d sinks from %.1f to %.1f, spread %.1f" $kind [llength $latencies] \
    $earliest $latest [expr {$latest - $earliest}]]
}

# hclk registers behind the gates against the ungated leaves
set hclk_latencies {gated {} ungated {}}
foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
  set kind [expr {[dict exists $gated_registers [get_full_name [get_property $pin instance]]] ? "gated" : "ungated"}]
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    lappend failures "hclk register [get_full_name $pin] has no clock arrival ($latency)"
    continue
  }
  dict lappend hclk_latencies $kind $latency
}
dict for {kind latencies} $hclk_latencies {
  if {[llength $latencies]} {
    set sum 0.0
    foreach latency $latencies {
      set sum [expr {$sum + $latency}]
    }
    puts [format "hclk %s registers: %d sinks from %.1f to %.1f, mean %.1f" $kind [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [expr {$sum / [llength $latencies]}]]
  }
}

timing_summary cts
report_clock_skew -corner ss
report_clock_skew -hold -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/8_cts.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 50 "[llength $failures] clock tree checks failed"
}
