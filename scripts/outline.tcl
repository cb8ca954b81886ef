source scripts/own_check.tcl
set check outline

proc area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

if {[catch {
  set floorplan [input_file OWN_FLOORPLAN_DEF]
  set layout [input_file OWN_DEF]
  read_kit_lefs

  # starting utilization: cells and macros over the core, taps aside
  read_def $floorplan
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      set used [expr {$used + [area [$inst getBBox]]}]
    }
  }
  set utilization [expr {100.0 * $used / [area [$block getCoreArea]]}]
  odb::dbChip_destroy [[ord::get_db] getChip]

  # outline, width over height of the die
  read_def $layout
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set aspect [expr {$width / $height}]

  # the targets of the level whose layout is judged
  source [input_file LEVEL_TARGETS]
  set die_area [expr {$width * $height}]
  set misses {}
  if {abs($aspect / $target_aspect - 1.0) > 0.01} {
    lappend misses "aspect ratio"
  }
  if {abs($utilization - $target_utilization) > 1.0} {
    lappend misses "utilization"
  }
  if {$die_area > $target_die_max} {
    lappend misses "die area"
  }
  set figure [format "%s: die %.3f x %.3f um, %.1f um2 (at most %.0f), %.4f:1 (%.2f:1 within 1%%); %.1f%% utilization at floorplan (%.1f%% within 1 point)" \
    $target_level $width $height $die_area $target_die_max $aspect $target_aspect $utilization $target_utilization]
  if {[llength $misses]} {
    set figure "[join $misses { and }] off: $figure"
  }
  result $check [expr {![llength $misses]}] $figure
} message]} {
  result $check 0 "can't run: $message"
}
