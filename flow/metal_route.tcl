# routing of the changed nets alone, with every other wire held (plan,
# section "Metal-only revision (release 1.5)", "Metal-only ECO")
# The router moves neighbouring wires and clock trunks even when they are
# marked fixed, so this session reads the mapped DEF, turns every other
# signal net into a special net whose wires are special wires, and routes
# the changed nets on M2 to M4. Only their wiring is taken back, by the
# splice that follows. A session read from the database crashes here, hence
# the DEF.
set kit_dir $::env(KIT_DIR)
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}
foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
  read_lef $kit_dir/lef/$lef
}
read_def $::env(METAL_ROUTE_DEF)
set block [ord::get_db_block]

set changed {}
set list [open $::env(METAL_ROUTE_NETS)]
while {[gets $list name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 100 "changed net $name is not in the mapped DEF"
  }
  dict set changed $name 1
}
close $list

# held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechVia] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
        [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, changed nets: [dict size $changed]"

# the changed nets
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(METAL_ROUTE_DRC)
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations"

write_def $::env(METAL_ROUTE_OUT)
if {$markers > 0} {
  utl::error FLW 101 "the changed nets routed with $markers violations"
}
