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

# seeds, by register name without the suffix that names the kind of
# register that synthesis inferred, which a change of its logic alone can
# alter (u_sampler.done$_SDFFE_PP0P_ and u_sampler.done$_SDFF_PP0_)
proc seed_key {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} key
  return $key
}
set seeds {}
set file [open $results/5_seed.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master x y orient
  if {![regexp {^(SDF|DFF|ICG)} $master]} {
    continue
  }
  if {[dict exists $seeds [seed_key $name]]} {
    utl::error FLW 43 "two start level instances share the register name [seed_key $name]"
  }
  dict set seeds [seed_key $name] [list $master $x $y $orient]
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
  set key [seed_key $name]
  if {![dict exists $seeds $key] || ![string match $family* [lindex [dict get $seeds $key] 0]]} {
    lappend missing $name
    continue
  }
  lassign [dict get $seeds $key] master x y orient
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
