# the cone copy into the routed start database, the removal of the gates
# that no longer drive anything, and the legal placement of the new gates
source flow/eco_corners.tcl
set results $::env(RESULTS_DIR)
read_db $::env(FECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# the start database's instances, for the placement lock and the report
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# edits of the cone copy
set touched {}
set added {}
set file [open $results/1_cones.tsv]
set count 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "edit: no master $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    disc {
      lassign $fields - inst pin
      set iterm [find_iterm [find_inst $inst] $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
      $iterm disconnect
    }
    conn {
      lassign $fields - inst pin net
      [find_iterm [find_inst $inst] $pin] connect [find_net $net]
      dict set touched $net 1
    }
    rename {
      lassign $fields - inst name
      [find_inst $inst] rename $name
      dict set start $name [dict get $start $inst]
      dict unset start $inst
    }
    default {
      error "edit: can't read '$line'"
    }
  }
  incr count
}
close $file
puts "edit: $count edits, [llength $added] cells added"

# gates that no longer drive anything, repeatedly
# A gate stays while any output reaches a pin of another instance or a port.
proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load getIoType] ne "OUTPUT"} {
        return 1
      }
    }
  }
  return 0
}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr outputs
      }
    }
    if {$outputs == 0 || [drives_something $inst]} {
      continue
    }
    # only combinational gates go; a register without loads stays
    if {[regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set changed 1
  }
}
# nets left without any pin
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "edit: [llength $removed] gates removed that drove nothing, $dropped nets left without pins"
foreach line $removed {
  puts "removed: $line"
}

# new gates at the centre of what they connect to: the drivers of their
# inputs and the loads of their outputs; other loads of an input net are
# left out, since a wide fan-out would pull a gate away from its driver
set dbu [$block getDbUnitsPerMicron]
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {$output != ([$other getIoType] eq "OUTPUT")} {
        lappend places [$owner getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}
proc centre {places} {
  set sx 0
  set sy 0
  foreach place $places {
    lassign $place x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}
# new gates first go where their placed neighbours are, then follow each
# other, so that a chain of new gates lands between its ends
foreach name $added {
  [find_inst $name] setPlacementStatus UNPLACED
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach name $added {
    set inst [find_inst $name]
    set places [neighbours $inst]
    if {[llength $places] == 0} {
      if {$pass == 5} {
        error "edit: $name connects to nothing placed"
      }
      continue
    }
    lassign [centre $places] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# legal places for the new gates, every other instance locked
global_connect
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "edit: $moved instances of the start database moved in legalization"
}
foreach name $added {
  lassign [[find_inst $name] getLocation] x y
  puts [format "placed: %s at (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the nets whose pins changed, for the incremental route
set file [open $results/2_edit_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
puts "edit: [dict size $touched] nets touched"
write_db $results/2_edit.odb
