# the spare cells of a routed base or revision: each spare's group, master,
# place and whether it is free (every input on its group's tie net), a
# count by kind, and the distance from the standard cells to the nearest
# spare group
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(SPARE_REPORT) w]
puts $out "# $::env(SPARE_TITLE)"
puts $out "group\tinstance\tmaster\tx_um\ty_um\tstate"
set groups {}
set kinds {}
set spares 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_g([0-9]+)_(.*)$} [$inst getName] -> group kind]} {
    continue
  }
  set box [$inst getBBox]
  set state free
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_g${group}_lo")} {
      set state used
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match tielo $kind]} {
      set state used
    }
  }
  if {$kind eq "tielo"} {
    set state tie
  } else {
    incr spares
    regsub {_[0-9]+$} $kind {} kind
    dict incr kinds "$kind $state"
  }
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $state]
  dict lappend groups $group [list [$box xCenter] [$box yCenter]]
}
close $out
if {$spares == 0} {
  utl::error FLW 110 "no spare cells in $::env(SPARE_DB)"
}

# group centres, and the standard cells' distance to the nearest
set centres {}
dict for {group points} $groups {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set worst 0
set worst_cell {}
set total 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set best inf
  foreach centre $centres {
    set d [expr {hypot([$box xCenter] - [lindex $centre 0], [$box yCenter] - [lindex $centre 1])}]
    if {$d < $best} {
      set best $d
    }
  }
  set total [expr {$total + $best}]
  incr cells
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
puts [format "spares: %d in %d groups, %d standard cells" $spares [dict size $groups] $cells]
foreach key [lsort [dict keys $kinds]] {
  puts "spares $key: [dict get $kinds $key]"
}
puts [format "distance to the nearest group centre: mean %.1f um, most %.1f um (%s)" \
  [expr {$total / $cells / $dbu}] [expr {double($worst) / $dbu}] $worst_cell]
