source flow/platform.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $setrc_file

global_placement -timing_driven -routability_driven -density 0.60

# clock gate enables
# the register behind each gate's enable, with any inverter or buffer in
# between, goes beside its gate, so that the gating check stays short
set block [ord::get_db_block]
set vclk_net [[$block findBTerm vclk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $vclk_net} {
    continue
  }
  set box [$gate getBBox]
  set x [$box xMax]
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|BUF|INV)} $master]} {
      utl::warn FLW 40 "the enable of [$gate getName] comes from $master [$inst getName]"
      break
    }
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {[string match SDF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}

# hclk gates
# each gate of the host-written registers goes to the centre of the
# flip-flops that it clocks, so that its branch stays short and the tree
# can balance it against the ungated leaves
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $hclk_net} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 41 "clock gate [$gate getName] clocks nothing"
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "hclk gate %s: %d registers, centre %.2f %.2f" [$gate getName] $count \
    [expr {double($sum_x) / $count / [$block getDbUnitsPerMicron]}] [expr {double($sum_y) / $count / [$block getDbUnitsPerMicron]}]]
}

write_db $results/5_global_place.odb
