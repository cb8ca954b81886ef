# the key outputs' worst setup at SS and hold at FF, with the flow's
# constraints and the level's final parasitics, port by port group
source flow/corners.tcl
source flow/timing.tcl
read_db $::env(KEY_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(KEY_SPEF)
}

foreach group {key_valid key_sof key_eol key_alpha* key_shadow* key_fg*} {
  set ports [get_ports $group]
  if {![llength $ports]} {
    utl::error FLW 120 "no port matches $group"
  }
  set setup [lindex [find_timing_paths -to $ports -path_delay max -scenes ss -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -to $ports -path_delay min -scenes ff -sort_by_slack -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 121 "no timed path to $group"
  }
  puts [format "key port %s: setup at SS %.1f ps (%s), hold at FF %.1f ps (%s)" $group \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}
