set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}
foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
  read_lef $lef_dir/$lef
}

# the targets of the level whose layout is judged
source $::env(LEVEL_TARGETS)
puts "targets of $target_level"

set failed 0
proc rule {name passed detail} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failed
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# floorplan utilization
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [area [$inst getBBox]]}]
  }
}
set utilization [expr {100 * $used / [area [$block getCoreArea]]}]
rule "floorplan utilization" [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.1f%% of the core, target %.1f%% within 1 point" $utilization $target_utilization]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# lattice macros
# targets with a pair of orientations a bank are those of a level with an
# upper and a lower macro in each bank
set split [expr {[llength [lindex $target_orientations 1]] == 2}]
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set index {}
  foreach number [lsort -unique -integer [regexp -all -inline {[0-9]+} [string range $name 9 end]]] {
    if {$number <= 7} {
      lappend index $number
    }
  }
  if {[regexp {^u_lattice[./]} $name] && [llength $index] == 1} {
    if {!$split} {
      dict set banks $index $inst
    } elseif {[regexp {_(upper|lower)[./]} $name -> half]} {
      dict set banks $index $half $inst
    }
  }
}

if {!$split} {
  rule "lattice banks" [expr {[dict size $banks] == 8 && [llength $macros] == 8}] \
    "[dict size $banks] banks ([lsort -integer [dict keys $banks]]) among [llength $macros] macros"

  set wrong {}
  dict for {index inst} $banks {
    if {[$inst getOrient] ne [dict get $target_orientations $index]} {
      lappend wrong "bank $index [$inst getOrient] for [dict get $target_orientations $index]"
    }
  }
  rule "macro orientation" [expr {[dict size $banks] == 8 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-7 $target_orientations"}]

  # macro rows, each against its edge and in bank order from west to east
  set wrong {}
  set edge_gap 1.0
  foreach index [dict keys $banks] {
    set box [[dict get $banks $index] getBBox]
    if {$index < 4} {
      set against [expr {[um [expr {[$core yMax] - [$box yMax]}]] <= $edge_gap}]
    } else {
      set against [expr {[um [expr {[$box yMin] - [$core yMin]}]] <= $edge_gap}]
    }
    if {!$against} {
      lappend wrong "bank $index off its edge"
    }
    if {$index % 4 && [dict exists $banks [expr {$index - 1}]]} {
      set west [[dict get $banks [expr {$index - 1}]] getBBox]
      if {[$west xMax] > [$box xMin] || [$west yMin] != [$box yMin]} {
        lappend wrong "bank $index not east of bank [expr {$index - 1}]"
      }
    }
  }
  rule "macro rows" [expr {[dict size $banks] == 8 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-3 on the north edge, 4-7 on the south edge"}]

  # a soft keep-out over the pin channel on each macro's pin side, which is
  # west as N or FS and east as FN or S
  set channel [expr {round($target_channel * [$block getDbUnitsPerMicron])}]
  set tolerance 10
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set from [expr {[$box xMin] - $channel}]
      set to [$box xMin]
    } else {
      set from [$box xMax]
      set to [expr {[$box xMax] + $channel}]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if {[$blockage isSoft]
          && [$keepout xMin] <= $from + $tolerance && [$keepout xMax] >= $to - $tolerance
          && [$keepout yMin] <= [$box yMin] + $tolerance && [$keepout yMax] >= [$box yMax] - $tolerance} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open [$inst getName]
    }
  }
  rule "channel keep-outs" [expr {[llength $macros] && ![llength $open]}] \
    [expr {[llength $open] ? "no soft keep-out of $target_channel um on the pin side of $open" \
       : "soft keep-outs of $target_channel um on the pin side of all [llength $macros] macros"}]
} else {
  set banks [lsort -integer -stride 2 $banks]
  set halves 0
  dict for {index pair} $banks {
    incr halves [dict size $pair]
  }
  set complete [expr {[dict size $banks] == 8 && $halves == 16 && [llength $macros] == 16}]
  rule "lattice banks" $complete \
    "[dict size $banks] banks ([lsort -integer [dict keys $banks]]) of $halves upper and lower macros among [llength $macros] macros"

  set wrong {}
  dict for {index pair} $banks {
    foreach half {upper lower} wanted [dict get $target_orientations $index] {
      if {[dict exists $pair $half] && [[dict get $pair $half] getOrient] ne $wanted} {
        lappend wrong "bank $index $half [[dict get $pair $half] getOrient] for $wanted"
      }
    }
  }
  rule "macro orientation" [expr {$complete && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "upper and lower macros of banks 0-7 $target_orientations"}]

  # macro rows: each macro against its edge, the upper one west of the lower
  # one across the pin channel, banks in order from west to east
  set wrong {}
  set edge_gap 1.0
  set channel [expr {round($target_channel * [$block getDbUnitsPerMicron])}]
  dict for {index pair} $banks {
    dict for {half inst} $pair {
      set box [$inst getBBox]
      if {$index < 4} {
        set against [expr {[um [expr {[$core yMax] - [$box yMax]}]] <= $edge_gap}]
      } else {
        set against [expr {[um [expr {[$box yMin] - [$core yMin]}]] <= $edge_gap}]
      }
      if {!$against} {
        lappend wrong "bank $index $half off its edge"
      }
    }
    if {[dict size $pair] == 2} {
      set upper [[dict get $pair upper] getBBox]
      set lower [[dict get $pair lower] getBBox]
      if {[$lower xMin] - [$upper xMax] != $channel} {
        lappend wrong [format "bank %d lower macro %.3f um east of the upper one" $index [um [expr {[$lower xMin] - [$upper xMax]}]]]
      }
      if {[$lower yMin] != [$upper yMin]} {
        lappend wrong "bank $index halves not level"
      }
    }
    set previous [expr {$index - 1}]
    if {$index % 4 && [dict exists $banks $previous lower] && [dict exists $pair upper]} {
      set west [[dict get $banks $previous lower] getBBox]
      set box [[dict get $pair upper] getBBox]
      if {[$west xMax] > [$box xMin] || [$west yMin] != [$box yMin]} {
        lappend wrong "bank $index not east of bank $previous"
      }
    }
  }
  rule "macro rows" [expr {$complete && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-3 on the north edge, 4-7 on the south edge, each upper macro $target_channel um west of its lower one"}]

  # channel supplies
  # The channels carry no keep-out, because each bank's select and read
  # registers are placed there, so every row in a channel must be crossed by
  # an M5 strap of each supply.
  set straps {}
  foreach supply {VDD VSS} {
    dict set straps $supply {}
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
          dict lappend straps $supply [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set wrong {}
  set channels {}
  dict for {index pair} $banks {
    if {[dict size $pair] != 2} {
      continue
    }
    set upper [[dict get $pair upper] getBBox]
    set west [$upper xMax]
    set east [[[dict get $pair lower] getBBox] xMin]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] < [$upper yMax] && [$box yMax] > [$upper yMin]} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $rows]} {
      lappend wrong "bank $index no rows in its channel"
      continue
    }
    set row_west [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set row_east [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set line [format "bank %d rows %.3f to %.3f um" $index [um $row_west] [um $row_east]]
    set misses {}
    foreach supply {VDD VSS} {
      set positions {}
      set bare 0
      foreach row $rows {
        lassign $row row_llx row_lly row_urx row_ury
        set crossed 0
        foreach strap [dict get $straps $supply] {
          lassign $strap llx lly urx ury
          if {$llx >= $row_llx && $urx <= $row_urx && $lly < $row_ury && $ury > $row_lly} {
            set crossed 1
            lappend positions [expr {$llx + $urx}]
          }
        }
        if {!$crossed} {
          incr bare
        }
      }
      set positions [lmap position [lsort -unique -integer $positions] {format %.3f [um [expr {$position / 2.0}]]}]
      if {![llength $positions]} {
        set positions none
      }
      append line " $supply [join $positions]"
      if {$bare} {
        lappend misses "$bare of [llength $rows] rows without $supply"
      }
    }
    if {[llength $misses]} {
      lappend wrong "$line ([join $misses ", "])"
    }
    lappend channels $line
  }
  rule "channel supplies" [expr {$complete && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : [join $channels ", "]}]
}

# pins
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pix_* - vclk - vrst_n { set side west }
    key_* { set side east }
    default { set side south }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      switch $side {
        west  { set on [expr {[$box xMin] == [$die xMin]}] }
        east  { set on [expr {[$box xMax] == [$die xMax]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on} {
        lappend wrong "$name off the $side edge"
      }
    }
  }
}
rule "pin sides" [expr {$pins && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "$pins pins on their edges"}]

# signal layers in the flow's setting, on pins and on any wires
set lowest 2
set highest 7
set wrong {}
set settings 0
foreach script [glob flow/*.tcl] {
  set text [read [set file [open $script]]]
  close $file
  # the metal-only ECO routes its changed nets on fewer layers, within the
  # same range
  foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {![regexp {^M([0-9]+)-M([0-9]+)$} $layers -> bottom top] || $bottom < $lowest || $top > $highest || $bottom > $top} {
      lappend wrong "$script sets $layers"
    }
    incr settings
  }
}
if {!$settings} {
  lappend wrong "no set_routing_layers -signal in the flow"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && ($level < $lowest || $level > $highest)} {
        lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set level [[$shape getTechLayer] getRoutingLevel]
    if {![$shape isVia] && ($level < $lowest || $level > $highest)} {
      lappend wrong "net [$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
rule "signal layers" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "M$lowest to M$highest in the flow, on pins and wires"}]

# scan chains
# each chain is followed from scan_in through SI pins and buffers to
# scan_out, and each register's clock back to its port
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set input [buffer_input [$driver getInst]]] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc next_stage {net chain} {
  set queue [list $net]
  set found {}
  set out 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[buffer_input $inst] eq $iterm && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $out $found]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
# the level's chain table names each chain's clock and the length rules
set chain_table [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "flow/chains.tcl"}]
source $chain_table
source scripts/chain_rules.tcl

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [um [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2
                    + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]]
}

set on_chains 0
set lengths {}
set wrong {}
set link_length 0.0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set previous $bterm
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_stage $net $chain] ended found
    if {$ended || [llength $found] != 1} {
      break
    }
    set flop [lindex $found 0]
    incr length
    if {[set port [clock_port $flop]] ne $clock} {
      lappend wrong "chain $chain holds [$flop getName] of '$port'"
    }
    set link_length [expr {$link_length + [distance $previous $flop]}]
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended || $length == 0} {
    lappend wrong "chain $chain is broken after $length flops"
  } else {
    set link_length [expr {$link_length + [distance $previous [$block findBTerm "scan_out\[$chain\]"]]}]
  }
  lappend lengths $length
  incr on_chains $length
}
rule "scan chains" [expr {![llength $wrong] && $on_chains == $scan_flops}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "[llength $lengths] chains of one clock each as $chain_table maps them, $on_chains of $scan_flops scan flops, lengths $lengths, links [format %.0f $link_length] um from pin to pin"}]

set misses [chain_rule_misses $lengths]
rule "chain lengths" [expr {![llength $misses] && [tcl::mathfunc::min {*}$lengths] > 0}] \
  [expr {[llength $misses] ? [join $misses ", "] : [chain_summary $lengths]}]

if {$failed} {
  puts "$failed layout rules failed"
  exit 1
}
puts "all layout rules passed"
