set results $::env(RESULTS_DIR)
read_db $results/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock domains
# each clock is followed from its port through buffers, inverters and
# clock gates to the register clock pins
set domain {}
foreach clock {vclk hclk} {
  set queue [list [port_net $clock]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
          utl::error FLW 21 "[$inst getName] is clocked by both vclk and hclk"
        }
        dict set domain $inst $clock
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

set flops {vclk {} hclk {}}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {![dict exists $domain $inst]} {
      utl::error FLW 22 "scan flop [$inst getName] is not clocked from vclk or hclk"
    }
    dict lappend flops [dict get $domain $inst] [list $inst {*}[center $inst]]
  }
}

# chain order
# a chain climbs the west half of its stripe and comes back down the east
# half, in bands of four rows that alternate direction, so that it starts
# and ends near the south edge
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {entries upwards} {
  global band
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set sort_x [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upwards ? $row : -$row}] $sort_x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stripe_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  return [concat [serpentine [lrange $entries 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $entries $half end] 0]]
}

source $::env(SCAN_CHAINS)
set chains {}
foreach clock {vclk hclk} {
  set indices [lsearch -all $chain_clocks $clock]
  set count [llength $indices]
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $members] / $count}]
    set last [expr {($part + 1) * [llength $members] / $count - 1}]
    dict set chains [lindex $indices $part] [stripe_order [lrange $members $first $last]]
  }
}
set chains [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index}]

# a chain that ends on a synchronizer's first stage would put an
# asynchronous capture straight onto scan_out, so the last other flop of
# the chain moves to its end
set ordered {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [regexp {sync_q1} [[lindex $chain $position] getName]]} {
    incr position -1
  }
  set chain [concat [lrange $chain 0 [expr {$position - 1}]] \
               [lrange $chain [expr {$position + 1}] end] [list [lindex $chain $position]]]
  lappend ordered $chain
}
set chains $ordered

# stitching
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # the port is driven from the tie that held it low, directly or
  # through its port buffer
  set out_net [port_net "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 23 "scan_out\[$index\] is driven by [[$driver getInst] getName]"
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    $bterm connect $previous
    if {[llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $out_net
    }
  }
  incr index
}

# scan enable tree
# leaves of up to 24 consecutive flops of a chain, a buffer per chain
# above them, all placed at the centroid of what they drive
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain_master [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [port_net scan_en]
set leaf_size 24

# a net named as its buffer would stop netlist readers that keep one
# name space for cells and wires
proc add_buffer {master name input loads} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm inst
    $iterm disconnect
    $iterm connect $net
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach chain $chains {
  set leaves {}
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
    set loads {}
    foreach inst [lrange $chain $first [expr {$first + $leaf_size - 1}]] {
      lappend loads [list [$inst findITerm SE] $inst]
    }
    set leaf [add_buffer $leaf_master scan_en_${index}_[expr {$first / $leaf_size}] NULL $loads]
    lappend leaves [list [$leaf findITerm A] $leaf]
  }
  add_buffer $chain_master scan_en_$index $scan_enable $leaves
  incr index
}

# report
set index 0
foreach chain $chains {
  puts [format "scan chain %d: %5d flops, %s, first %s, last %s" $index [llength $chain] \
    [lindex $chain_clocks $index] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

global_connect
write_db $results/6_scan_stitch.odb
