# placement of the start level's global placement stage, spares left out
read_db $::env(SEED_BUILD)/5_global_place.odb
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_seed.tsv w]
puts $file "instance\tmaster\tx\ty\torient"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [join [list $name [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
close $file
