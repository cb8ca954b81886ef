# global placement of a revision that keeps its start level's clock sinks
# Every flip-flop and clock gate that the start level's global placement
# holds, by name and kind of cell (its drive may differ), takes its place there and is held while the
# placer places the rest, so that the tree builder sees the start level's
# sinks. The spare groups then follow from this placement as in the start
# level.
source flow/platform.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $setrc_file
set block [ord::get_db_block]

# seeds
set seeds {}
set file [open $results/5_seed.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master x y orient
  dict set seeds $name [list $master $x $y $orient]
}
close $file

set held {}
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG)[A-Z]*} $master family] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $seeds $name] || ![string match $family* [lindex [dict get $seeds $name] 0]]} {
    lappend missing $name
    continue
  }
  lassign [dict get $seeds $name] master x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "seeded placement: [llength $held] flip-flops and clock gates at the start level's places, [llength $missing] not found there"
if {[llength $missing]} {
  utl::error FLW 42 "[llength $missing] flip-flops or clock gates have no place in the start level, such as [lindex $missing 0]"
}

global_placement -timing_driven -routability_driven -density 0.60
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/spares.tcl
