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
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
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

write_db $results/5_global_place.odb
