# Spare cells of a base (plan, section "Metal-only revision (release 1.5)",
# "Spare cells"), sourced after global placement in the same session.
# Group centres follow the placed-cell density (scripts/spare_groups.py);
# each group is a tie-low cell and twelve LVT cells dropped at its centre,
# which detailed placement then legalizes on the nearest free sites. Every
# spare input is tied low and every output is left open. The combinational
# spares, the tie cells and their nets are kept from sizing and repair; the
# spare flip-flop is left free for the tree builder, with its clock pin on
# the leaf of the nearest register's clock: a gated vclk branch, or the
# ungated hclk net where the nearest register takes hclk. It sits on no scan
# chain, since the stitch takes scan flip-flops only.
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/spares

set spare_groups_start 50
set spare_reach_um 15.0
# kind, master; one of each a group, in this order
set spare_mix {
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  buf_1 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2_0 AND2x2_ASAP7_75t_L
  and2_1 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  dff DFFHQNx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# the placed standard cells, taps left out
set cells_file [open $results/spares/cells.tsv w]
puts $cells_file "x\ty\tarea"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $cells_file [format "%.3f\t%.3f\t%.4f" [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
}
close $cells_file
puts [exec python3 scripts/spare_groups.py $results/spares/cells.tsv $results/spares/groups.tsv \
  --groups $spare_groups_start --reach $spare_reach_um]

# clock leaves: the outputs of the vclk root gates and the hclk port's net
set vclk_net [[$block findBTerm vclk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set leaves [list $hclk_net]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $vclk_net} {
    lappend leaves [[$gate findITerm GCLK] getNet]
  }
}
# the registers on them; an hclk gate's registers count for the hclk leaf
set sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {$net ni $leaves} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm CLK] getNet] ne $hclk_net} {
      continue
    }
    set net $hclk_net
  }
  set box [$inst getBBox]
  lappend sinks [list [$box xCenter] [$box yCenter] $net]
}
if {![llength $sinks]} {
  utl::error FLW 80 "no register on a clock leaf for the spare flip-flops"
}

proc nearest_leaf {x y} {
  global sinks
  set best {}
  set best_distance inf
  foreach sink $sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# the groups
set groups_file [open $results/spares/groups.tsv]
gets $groups_file
set plan [open $results/spares/plan.tsv w]
puts $plan "group\tinstance\tmaster\tx_um\ty_um\tclock"
set count 0
set group_count 0
while {[gets $groups_file line] >= 0} {
  lassign [split $line \t] group gx gy
  set name [format "spare_g%02d" $group]
  set cx [expr {round($gx * $dbu)}]
  set cy [expr {round($gy * $dbu)}]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  $tie_net setSigType SIGNAL
  set instances {}
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tielo]
  [$tie findITerm L] connect $tie_net
  lappend instances $tie
  foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 81 "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf [nearest_leaf $cx $cy]
        $iterm connect $leaf
      } else {
        $iterm connect $tie_net
      }
    }
    if {![string match DFF* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend instances $inst
    incr count
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  # two rows beside the centre; detailed placement legalizes them
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half [expr {[llength $instances] / 2}]
  foreach row {0 1} {
    set members [lrange $instances [expr {$row * $half}] [expr {$row == 0 ? $half - 1 : "end"}]]
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$cx - $width / 2}]
    set y [expr {$cy + $row * $row_height}]
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set clock [expr {[$inst findITerm CLK] ne "NULL" ? [[[$inst findITerm CLK] getNet] getName] : "-"}]
      puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr group_count
}
close $groups_file
close $plan
puts "spares: $count cells in $group_count groups, and $group_count tie-low cells"

write_db $results/5_global_place.odb
