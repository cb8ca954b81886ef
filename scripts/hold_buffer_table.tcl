source scripts/own_check.tcl
source flow/libraries.tcl
source flow/timing.tcl

set_thread_count 4
set started [clock milliseconds]

proc buffer_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] $direction pins, a buffer has one"
  }
  return [lindex $pins 0]
}

# the pin kind that a hold path ends at
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return [list other "output port"]
  }
  set cell [get_property $pin instance]
  set name [get_property $pin name]
  if {[get_property $cell is_clock_gate]} {
    return [list other "clock gate $name"]
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return [list other "macro $name"]
  }
  if {[get_property $cell is_sequential] && $name in {D SI}} {
    return [list $name $name]
  }
  return [list other "[get_property $cell ref_name] $name"]
}

proc count_in {totals key chain} {
  upvar 1 $totals table
  if {![dict exists $table $key]} {
    dict set table $key {0 0 0.0}
  }
  lassign [dict get $table $key] count buffers area
  dict set table $key [list [incr count] [expr {$buffers + [llength [dict get $chain members]]}] \
    [expr {$area + [dict get $chain area]}]]
}

proc scene_label {scene} {
  lassign [split $scene _] mode corner
  return "$mode [string toupper $corner]"
}

proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule [rst_row $header $widths] $rule]
  foreach row $rows {
    lappend lines [rst_row $row $widths]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc rst_row {row widths} {
  set cells {}
  foreach value $row width $widths {
    if {[string is double -strict $value]} {
      lappend cells [format %${width}s $value]
    } else {
      lappend cells [format %-${width}s $value]
    }
  }
  return [string trimright [join $cells " "]]
}

if {[catch {
  set database [input_file HOLD_DB]
  set spef [input_file HOLD_SPEF]
  set sdc [input_file SDC_FILE]
  set out_dir [setting HOLD_TABLE_DIR]
  set level [setting HOLD_LEVEL]
  set margin $hold_margin
  set si_margin [expr {[info exists ::env(HOLD_MARGIN_SI)] ? $::env(HOLD_MARGIN_SI) : $margin}]
  if {![string is double -strict $margin] || $margin <= 0} {
    error "HOLD_MARGIN is '$margin', expected a positive number of ps"
  }

  # corners and libraries
  # The corners are defined before any library is read, as in the flow:
  # libraries read without them gave the SS scenes some FF delays. The
  # functional mode takes these two scenes, and the shift mode two of its
  # own on the same libraries and parasitics.
  define_corners func_ss func_ff
  foreach corner {ss ff} {
    foreach library [kit_liberty $corner] {
      read_liberty -corner func_$corner $library
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # hold buffers
  # The repair names its buffers hold<n>, the hold ECO stage
  # hold_eco_<round>_<index>; any such cell that is not a buffer stops the run.
  set holds [dict create]
  set eco_count 0
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold([0-9]+|_eco_[0-9]+_[0-9]+)$} $name -> number]} {
      continue
    }
    if {![get_property $cell is_buffer]} {
      error "$name ([get_property $cell ref_name]) is named as a hold buffer but is no buffer"
    }
    set master [[$block findInst $name] getMaster]
    dict set holds $name [dict create cell $cell master [$master getName] \
      area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
    if {[string match _eco* $number]} {
      incr eco_count
    }
  }
  if {![dict size $holds]} {
    error "no hold buffers (hold<n> or hold_eco_<round>_<index>) in $database"
  }

  # chains
  # A chain is a tree of hold buffers, each driven by the one before it. Its
  # root takes the net of the original driver, and its exits are the output
  # pins that drive anything other than another hold buffer.
  set children [dict create]
  set roots {}
  dict for {name hold} $holds {
    set net [get_nets -of_objects [buffer_pin [dict get $hold cell] input]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_name [expr {[llength $driver] ? [get_full_name $driver] : [get_full_name [get_ports -of_objects $net]]}]
    set driver_cell [regsub {/[^/]+$} $driver_name {}]
    if {[llength $driver] && [dict exists $holds $driver_cell]} {
      dict lappend children $driver_cell $name
    } else {
      lappend roots $name
      dict set holds $name start $driver_name
    }
  }

  set chains [dict create]
  set chain_of [dict create]
  foreach root $roots {
    set members {}
    set exits {}
    set direct 1
    set stack [list $root]
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lappend members $name
      dict set chain_of $name $root
      set downstream [expr {[dict exists $children $name] ? [dict get $children $name] : {}}]
      lappend stack {*}$downstream
      set output [buffer_pin [dict get $holds $name cell] output]
      set net [get_nets -of_objects $output]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $loads] + [llength $ports] > [llength $downstream]} {
        lappend exits $output
      }
      foreach load $loads {
        set cell [get_property $load instance]
        if {[dict exists $holds [get_full_name $cell]]} {
          continue
        }
        if {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro]
            && ![get_property $cell is_memory]} {
          set direct 0
        }
      }
    }
    if {![llength $exits]} {
      error "the chain from $root drives nothing"
    }
    set area 0.0
    set masters [dict create]
    foreach name $members {
      set area [expr {$area + [dict get $holds $name area]}]
      dict incr masters [dict get $holds $name master]
    }
    dict set chains $root [dict create members $members exits $exits direct $direct area $area masters $masters \
      start [dict get $holds $root start] ends [dict create]]
  }
  puts [format "hold buffers: %d in %d chains (%d from the repair, %d from the hold ECO)" \
    [dict size $holds] [dict size $chains] [expr {[dict size $holds] - $eco_count}] $eco_count]

  # constraints of sign-off's two modes
  # The SDC holds scan_en and test_mode at 0 in func and at 1 in shift, and
  # counts the port budgets from the built tree.
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
  }

  # parasitics
  # Every driver of a chain's nets must be annotated, or the chain's delay is
  # an estimate from pin loads alone.
  if {[catch {
    foreach corner {ss ff} {
      read_spef -corner func_$corner $spef
    }
    read_spef -name final $spef
  } message]} {
    error "$spef can't be read ($message)"
  }
  foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [kit_liberty $corner] -spef final
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set unannotated $pin 1
    }
  }
  set bare {}
  dict for {root chain} $chains {
    foreach name [dict get $chain members] {
      set output [get_full_name [buffer_pin [dict get $holds $name cell] output]]
      if {[dict exists $unannotated $output]} {
        lappend bare $output
      }
    }
    if {[dict exists $unannotated [dict get $chain start]]} {
      lappend bare [dict get $chain start]
    }
  }
  if {[llength $bare]} {
    error "$spef leaves [llength $bare] drivers of hold buffer nets without parasitics, such as [lindex $bare 0]"
  }

  # hold without each chain
  # Each chain's delay is taken off the worst hold path through it to each
  # end: the arrival at its last output on the path less that at its root's
  # input. A chain is asked for by a scene where one of its ends would then
  # fall below the margin.
  set end_root [dict create]
  set direct_ends {}
  dict for {root chain} $chains {
    if {![dict get $chain direct]} {
      continue
    }
    foreach exit [dict get $chain exits] {
      set net [get_nets -of_objects $exit]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $holds [get_full_name [get_property $load instance]]]} {
          dict set end_root [get_full_name $load] $root
          lappend direct_ends $load
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        dict set end_root [get_full_name $port] $root
        lappend direct_ends $port
      }
    }
  }

  set scenes {func_ff func_ss shift_ff shift_ss}
  foreach scene $scenes {
    set found {}
    if {[llength $direct_ends]} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                      -to $direct_ends] {
        lappend found [dict get $end_root [get_full_name [get_property $path endpoint]]] $path
      }
    }
    dict for {root chain} $chains {
      if {![dict get $chain direct]} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                        -endpoint_path_count 1 -through [dict get $chain exits]] {
          lappend found $root $path
        }
      }
    }
    foreach {root path} $found {
      set members [dict get $chains $root members]
      set entry ""
      foreach point [get_property $path points] {
        set cell [regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}]
        if {$cell in $members} {
          if {$entry eq ""} {
            set entry [get_property $point arrival]
          }
          set leave [get_property $point arrival]
        }
      }
      if {$entry eq ""} {
        error "a hold path to [get_full_name [get_property $path endpoint]] misses the chain from $root"
      }
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      set delay [expr {$leave - $entry}]
      dict set chains $root ends [get_full_name $end] kind [end_kind $end]
      dict set chains $root ends [get_full_name $end] $scene [list $slack $delay [expr {$slack - $delay}]]
    }
    if {![llength $found]} {
      error "$scene times no hold path through the chains"
    }
    puts "$scene: [expr {[llength $found] / 2}] hold paths through the chains"
  }

  # each chain's pin kind and the scenes that ask for it
  set kinds {D SI other mixed untimed}
  dict for {root chain} $chains {
    set asked {}
    set chain_kinds {}
    set asking_kinds {}
    set details {}
    dict for {end_name end} [dict get $chain ends] {
      lassign [dict get $end kind] kind detail
      set end_margin [expr {$kind eq "SI" ? $si_margin : $margin}]
      foreach scene $scenes {
        if {[dict exists $end $scene] && [lindex [dict get $end $scene] 2] < $end_margin} {
          dict set asked $scene 1
          if {$kind ni $asking_kinds} {
            lappend asking_kinds $kind
          }
        }
      }
      if {$kind ni $chain_kinds} {
        lappend chain_kinds $kind
      }
      if {$detail ni $details} {
        lappend details $detail
      }
    }
    set named [expr {[llength $asking_kinds] ? $asking_kinds : $chain_kinds}]
    if {![llength $named]} {
      set kind untimed
    } elseif {[llength $named] == 1} {
      set kind [lindex $named 0]
    } else {
      set kind mixed
    }
    dict set chains $root kind $kind
    dict set chains $root details $details
    dict set chains $root asked [lmap scene $scenes {expr {[dict exists $asked $scene] ? $scene : [continue]}}]
  }

  # tables
  set by_scene [dict create]
  set by_askers [dict create]
  set near 0
  dict for {root chain} $chains {
    set kind [dict get $chain kind]
    set asked [dict get $chain asked]
    count_in by_scene [list $kind total] $chain
    count_in by_scene [list all total] $chain
    foreach scene $asked {
      count_in by_scene [list $kind $scene] $chain
    }
    if {![llength $asked]} {
      count_in by_scene [list $kind none] $chain
      set closest [tcl::mathfunc::min {*}[concat {*}[lmap {end_name end} [dict get $chain ends] {
        lmap scene $scenes {expr {[dict exists $end $scene] ? [lindex [dict get $end $scene] 2] : [continue]}}
      }]]]
      if {$closest < $margin + 1.0} {
        incr near
      }
    }
    set label [expr {[llength $asked] ? [join [lmap scene $asked {scene_label $scene}] ", "] : "none"}]
    count_in by_askers [list $kind $label] $chain
  }

  set scene_rows {}
  foreach kind [concat $kinds all] {
    if {$kind in {mixed untimed} && ![dict exists $by_scene [list $kind total]]} {
      continue
    }
    foreach key [expr {$kind eq "all" ? {total} : [concat total $scenes none]}] {
      set figures [expr {[dict exists $by_scene [list $kind $key]] ? [dict get $by_scene [list $kind $key]] : {0 0 0.0}}]
      lassign $figures count buffers area
      set columns [expr {$key in $scenes ? [scene_label $key] : "$key -"}]
      lappend scene_rows [list $kind {*}$columns $count $buffers [format %.2f $area]]
    }
  }
  set asker_rows {}
  foreach kind $kinds {
    foreach key [lsort -index 1 [dict keys $by_askers]] {
      if {[lindex $key 0] eq $kind} {
        lassign [dict get $by_askers $key] count buffers area
        lappend asker_rows [list {*}$key $count $buffers [format %.2f $area]]
      }
    }
  }

  # the modes compared
  set differ 0
  dict for {root chain} $chains {
    foreach corner {ff ss} {
      if {("func_$corner" in [dict get $chain asked]) != ("shift_$corner" in [dict get $chain asked])} {
        incr differ
        break
      }
    }
  }
  set untimed [expr {[dict exists $by_scene {untimed total}] ? [lindex [dict get $by_scene {untimed total}] 0] : 0}]
  if {$untimed == [dict size $chains]} {
    error "no chain has a timed hold path"
  }

  file mkdir $out_dir
  set title "Hold buffers of $level"
  set rst [open $out_dir/table.rst w]
  puts $rst "$title\n[string repeat = [string length $title]]\n"
  puts $rst [format "The routed database %s holds %d hold buffers in %d chains, %d from the hold repair and %d from\
    the hold ECO stage. A chain is a tree of hold buffers, each driven by the one before, and its pin kind is that\
    of the register pins at which the hold paths through it end: D, SI, or other (clock gate enables, macro pins,\
    output ports and other register pins). A chain whose ends that need it are of more than one kind is counted as\
    mixed.\n" $database [dict size $holds] [dict size $chains] [expr {[dict size $holds] - $eco_count}] $eco_count]
  puts $rst [format "Every end of a chain is timed for hold in sign-off's two modes (func with scan_en at 0, shift\
    with scan_en at 1), each at FF and SS, with %s and %s. The chain's delay on the end's worst hold path through it, from\
    the arrival at its root's input to that at its last output on the path, is taken off the path's slack. The\
    chain is counted as asked for by every mode and corner in which the slack without it falls below the repair\
    margin of %s ps (%s ps at an SI pin), and under none where no end falls below. The driver's larger load without\
    the chain is not counted.\n" $sdc [file tail $spef] $margin $si_margin]
  puts $rst "This is an estimate from the final timing, not from the repair's own log. The repair ran at the clock\
    tree and routing stages with scan_en free, so that the functional and the shift paths were repaired in one\
    session, and the hold ECO stage buffered the ends still short of its aim at FF.\n"
  puts $rst [format "Of the chains under none, %d would come within 1 ps of the margin without them. The two modes\
    ask for different chains at the same corner in %d cases.%s\n" $near $differ \
    [expr {$untimed ? " $untimed chains have no timed hold path in any mode and are counted as untimed." : ""}]]
  puts $rst "By mode and corner\n------------------\n"
  puts $rst "A chain is counted under each mode and corner that asks for it.\n"
  puts $rst "[rst_table {pin mode corner chains buffers "area (um2)"} $scene_rows]\n"
  puts $rst "By the modes and corners that ask\n---------------------------------\n"
  puts $rst "Each chain is counted once.\n"
  puts $rst "[rst_table {pin "asked by" chains buffers "area (um2)"} $asker_rows]\n"

  # cells used, by the pin kind of their chain
  set used [dict create]
  dict for {root chain} $chains {
    dict for {master count} [dict get $chain masters] {
      dict incr used [list $master [dict get $chain kind]] $count
    }
  }
  set cell_rows {}
  foreach master [lsort -unique [lmap key [dict keys $used] {lindex $key 0}]] {
    set row [list $master]
    set total 0
    foreach kind {D SI other mixed} {
      set count [expr {[dict exists $used [list $master $kind]] ? [dict get $used [list $master $kind]] : 0}]
      lappend row $count
      incr total $count
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    lappend row $total [format %.2f [expr {$total * double($width) * $height / ($dbu * $dbu)}]]
    lappend cell_rows $row
  }
  puts $rst "By cell\n-------\n"
  puts $rst "Each buffer is counted under the pin kind of its chain.\n"
  puts $rst [rst_table {cell D SI other mixed buffers "area (um2)"} $cell_rows]
  close $rst

  # one row a chain, with the end that is worst without it in each scene
  set tsv [open $out_dir/chains.tsv w]
  set columns {chain start buffers masters area_um2 kind end_pins ends asked_by}
  foreach scene $scenes {
    lappend columns ${scene}_end ${scene}_slack_ps ${scene}_delay_ps ${scene}_without_ps
  }
  puts $tsv [join $columns \t]
  dict for {root chain} $chains {
    set masters [join [lmap {master count} [dict get $chain masters] {string cat $master * $count}] " "]
    set asked [dict get $chain asked]
    set row [list $root [dict get $chain start] [llength [dict get $chain members]] $masters \
      [format %.4f [dict get $chain area]] [dict get $chain kind] [join [dict get $chain details] ,] \
      [dict size [dict get $chain ends]] [expr {[llength $asked] ? [join $asked ,] : "none"}]]
    foreach scene $scenes {
      set worst ""
      dict for {end_name end} [dict get $chain ends] {
        if {[dict exists $end $scene] && ($worst eq "" || [lindex [dict get $end $scene] 2] < [lindex $worst 3])} {
          set worst [list $end_name {*}[dict get $end $scene]]
        }
      }
      if {$worst eq ""} {
        lappend row - - - -
      } else {
        lappend row [lindex $worst 0] {*}[lmap value [lrange $worst 1 end] {format %.2f $value}]
      }
    }
    puts $tsv [join $row \t]
  }
  close $tsv

  foreach row $scene_rows {
    lassign $row kind mode corner count buffers area
    puts "hold $kind $mode $corner: $count chains, $buffers buffers, $area um2"
  }
  puts "hold: $near chains under none come within 1 ps of the margin, the modes differ on $differ chains,\
    $untimed chains are untimed"
  puts [format "hold buffer table: %s/table.rst and chains.tsv, margin %s ps, %.0f s" $out_dir $margin \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
} message]} {
  puts "FAIL hold buffer table: $message"
  exit 1
}
