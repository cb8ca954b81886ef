source flow/corners.tcl
set results $::env(RESULTS_DIR)
read_db $::env(FROZEN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set banned {}
set banned_file [open $::env(KIT_BANNED)]
foreach cell [split [string trim [read $banned_file]] \n] {
  dict set banned $cell 1
}
close $banned_file
if {[dict size $banned] == 0} {
  error "the kit update's banned list is empty"
}

# pins and their functions, which a replacement must match
proc cell_functions {name} {
  set cell [lindex [get_lib_cells */$name] 0]
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend pins [list [get_name $pin] [get_property $pin direction] [get_property $pin function]]
  }
  return [lsort $pins]
}

# banned instances
# A banned cell is swapped for the same cell in LVT, else RVT, where that
# cell is permitted and has the same pins and functions. The kit has no
# permitted cell of an AOI or OAI of six or more inputs, so such an
# instance stops the stage.
set swapped 0
set failures {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} $name -> base
  set replacement ""
  foreach vt {L R} {
    set candidate ${base}_ASAP7_75t_$vt
    if {![dict exists $banned $candidate] && [$db findMaster $candidate] ne "NULL"
        && [cell_functions $candidate] eq [cell_functions $name]} {
      set replacement $candidate
      break
    }
  }
  if {$replacement eq ""} {
    lappend failures "[$inst getName] ($name): no permitted cell of the same function"
    continue
  }
  puts "swap: [$inst getName] $name -> $replacement"
  $inst swapMaster [$db findMaster $replacement]
  incr swapped
}
puts "swap: $swapped banned instances swapped"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 80 "[llength $failures] banned instances have no replacement"
}

write_def $results/1_swap.def
