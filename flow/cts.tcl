source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/7_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

read_constraints
source $setrc_file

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

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
timing_summary tree

# repair
repair_design
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set box [$gate getBBox]
  set distance [expr {(abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])) / double($dbu)}]
  puts [format "clock gate %s: %.1f um from vclk" [$gate getName] $distance]
  if {$distance > 20.0} {
    lappend failures [format "clock gate %s lies %.1f um from vclk" [$gate getName] $distance]
  }
}

# every port and gate output of a clock drives the tree, not its sinks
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

foreach clock {vclk hclk} {
  set roots [list [[$block findBTerm $clock] getNet]]
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend roots [[$gate findITerm GCLK] getNet]
    }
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
