set results $::env(RESULTS_DIR)
read_db $results/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes the LVT scan flop of its drive. The reset
# synchronizer's first three stages have an asynchronous reset and stay.
set swapped {}
set unswapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_[A-Z]+$} $master -> drive]} {
    if {[string match DFF* $master] && ![regexp {^u_reset_sync[./]async_q} $name]} {
      lappend unswapped "$name ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    lappend unswapped "$name ($master)"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
}
if {[llength $unswapped]} {
  utl::error FLW 10 "[llength $unswapped] flops have no scan twin: [lrange $unswapped 0 9]"
}

global_connect
write_db $results/4_scan_swap.odb
