source scripts/own_check.tcl
# The check's name may be given, for a level that is counted against a
# second start database.
set check [expr {[info exists ::env(OWN_CHECK_NAME)] ? $::env(OWN_CHECK_NAME) : "unchanged-share"}]

# Fill, decap and tap cells are all left out of the count, since the ECO may
# place its fill again.
proc counted {master} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

if {[catch {
  set frozen_def [input_file OWN_FROZEN_DEF]
  set layout_def [input_file OWN_DEF]
  read_kit_lefs

  # instances of the frozen layout, by master, place and orientation
  read_def $frozen_def
  set frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[counted [$inst getMaster]]} {
      dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  if {[dict size $frozen] == 0} {
    error "no instances in $frozen_def"
  }

  read_def $layout_def
  set unchanged 0
  set resized 0
  set moved 0
  set added 0
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $frozen $name]} {
      incr added
      continue
    }
    lassign [dict get $frozen $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      incr unchanged
    }
  }
  set removed [expr {[dict size $frozen] - $unchanged - $resized - $moved}]
  set share [expr {100.0 * $unchanged / [dict size $frozen]}]
  result $check [expr {$share >= 95.0}] [format \
    "%.2f%% of %d instances of %s on their master and place (limit 95%%); %d resized, %d moved, %d removed, %d added; fill, decap and taps left out" \
    $share [dict size $frozen] $frozen_def $resized $moved $removed $added]
} message]} {
  result $check 0 "can't run: $message"
}
