source scripts/own_check.tcl

set started [clock milliseconds]

# the pin class of a hold end
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return other
  }
  set cell [get_property $pin instance]
  set name [get_property $pin name]
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && $name in {D SI}} {
    return $name
  }
  return other
}

# worst hold slack of every end at FF in one scene, in ps
proc hold_ends {scene} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] [list [end_class $pin] [get_property $path slack]]
  }
  if {![dict size $ends]} {
    error "scene $scene times no hold end"
  }
  return $ends
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no file $path"
  }
  return $path
}

# nearest-rank percentile of a sorted list
proc percentile {sorted share} {
  set rank [expr {max(1, int(ceil($share * [llength $sorted])))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

proc rst_table {header rows} {
  set widths [lmap column $header {string length $column}]
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap value $row width $widths {
      format [expr {[string is double -strict $value] ? "%${width}s" : "%-${width}s"}] $value
    }] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc gap_row {label gaps} {
  if {![llength $gaps]} {
    return [list {*}$label 0 - - - - -]
  }
  set sorted [lsort -real $gaps]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list {*}$label $count [format %.2f $mean] [format %.2f [percentile $sorted 0.5]] \
    [format %.2f [percentile $sorted 0.95]] [format %.2f [percentile $sorted 0.99]] [format %.2f [lindex $sorted end]]]
}

if {[catch {
  set database [input_file HOLD_GAP_DB]
  set sdc [input_file SDC_FILE]
  set out_dir [setting HOLD_GAP_DIR]
  set level [setting HOLD_GAP_LEVEL]
  set modes [setting HOLD_GAP_MODES]
  foreach mode $modes {
    if {$mode ni {func shift}} {
      error "HOLD_GAP_MODES names the mode '$mode', expected func or shift"
    }
  }
  set window 60.0
  set aim 10.0
  foreach name {window aim} {
    if {[info exists ::env(HOLD_GAP_[string toupper $name])]} {
      set $name $::env(HOLD_GAP_[string toupper $name])
    }
    if {![string is double -strict [set $name]]} {
      error "HOLD_GAP_[string toupper $name] is '[set $name]', expected a number of ps"
    }
  }
  set signoff_dir [expr {[info exists ::env(HOLD_GAP_SIGNOFF)] ? $::env(HOLD_GAP_SIGNOFF) : ""}]
  set eco_log [expr {[info exists ::env(HOLD_GAP_ECO_LOG)] ? $::env(HOLD_GAP_ECO_LOG) : ""}]

  source flow/corners.tcl
  source flow/timing.tcl
  set margin_now $hold_margin
  read_db $database

  # estimate as the repair at routing had it
  # The routes are made under the flow's constraints, as the router weighs
  # nets by their slack, and timed under sign-off's.
  set ::clock_tree_built 1
  read_constraints
  source $setrc_file
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route

  # sign-off's modes
  # The first read_sdc -mode drops the flow's constraints and takes the
  # corners' scenes. Every later mode gets an FF scene of its own.
  set scenes [dict create]
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
    if {![dict size $scenes]} {
      dict set scenes $mode ff
    } else {
      define_scene ${mode}_ff -mode $mode -liberty [kit_liberty ff]
      dict set scenes $mode ${mode}_ff
    }
  }
  estimate_parasitics -global_routing

  set estimate [dict create]
  dict for {mode scene} $scenes {
    dict set estimate $mode [hold_ends $scene]
  }

  # extracted as the hold eco stage has it
  # read_spef without -corner takes the file for every scene, the added
  # modes' ones too.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_extraction_rules_file $rules_file
  extract_parasitics
  file mkdir $out_dir
  write_spef $out_dir/9_route.spef
  read_spef $out_dir/9_route.spef

  set extracted [dict create]
  dict for {mode scene} $scenes {
    dict set extracted $mode [hold_ends $scene]
  }

  # sign-off's own figures at FF, where its reports are given
  # The hold eco stage buffered some ends after this database, so these
  # are marked and left out of the sign-off columns.
  set signoff [dict create]
  if {$signoff_dir ne ""} {
    foreach mode $modes {
      set table [readable $signoff_dir/$mode/FF/sta.tsv]
      set file [open $table]
      set count 0
      while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min" && [lindex $fields 2] in {hold "output hold"}} {
          dict set signoff $mode [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
          incr count
        }
      }
      close $file
      if {!$count} {
        error "$table holds no hold slack"
      }
    }
  }
  set eco_ends {}
  if {$eco_log ne ""} {
    set file [open [readable $eco_log]]
    while {[gets $file line] >= 0} {
      if {[regexp {^hold eco: (\S+) at } $line -> end]} {
        lappend eco_ends $end
      }
    }
    close $file
    set eco_ends [lsort -unique $eco_ends]
  }

  # ends in the window
  set rows {}
  set tsv [open $out_dir/ends.tsv w]
  puts $tsv [join {mode class pin estimate_ps extracted_ps gap_ps signoff_ps buffered_after} \t]
  foreach mode $modes {
    set late [dict get $estimate $mode]
    set early [dict get $extracted $mode]
    foreach pin [lsort [dict keys $late]] {
      if {![dict exists $early $pin]} {
        error "$pin is timed on the estimate but not on extracted wires in $mode"
      }
      lassign [dict get $late $pin] class slack_estimate
      set slack_extracted [lindex [dict get $early $pin] 1]
      if {min($slack_estimate, $slack_extracted) >= $window} {
        continue
      }
      set slack_signoff -
      if {[dict exists $signoff $mode $pin]} {
        set slack_signoff [format %.2f [dict get $signoff $mode $pin]]
      }
      set buffered [expr {$pin in $eco_ends}]
      lappend rows [list $mode $class $pin $slack_estimate $slack_extracted $slack_signoff $buffered]
      puts $tsv [join [list $mode $class $pin [format %.2f $slack_estimate] [format %.2f $slack_extracted] \
        [format %.2f [expr {$slack_estimate - $slack_extracted}]] $slack_signoff $buffered] \t]
    }
  }
  close $tsv
  if {![llength $rows]} {
    error "no hold end below $window ps"
  }

  # gap by mode and class
  set classes {D SI other}
  set gap_rows {}
  set signoff_rows {}
  set short_rows {}
  foreach mode $modes {
    foreach class $classes {
      set gaps {}
      set signoff_gaps {}
      set repaired 0
      set short 0
      foreach row $rows {
        lassign $row row_mode row_class pin slack_estimate slack_extracted slack_signoff buffered
        if {$row_mode ne $mode || $row_class ne $class} {
          continue
        }
        lappend gaps [expr {$slack_estimate - $slack_extracted}]
        if {$slack_signoff ne "-" && !$buffered} {
          lappend signoff_gaps [expr {$slack_estimate - $slack_signoff}]
        }
        if {$slack_estimate >= $margin_now} {
          incr repaired
          if {$slack_extracted < $aim} {
            incr short
          }
        }
      }
      lappend gap_rows [gap_row [list $mode $class] $gaps]
      lappend signoff_rows [gap_row [list $mode $class] $signoff_gaps]
      lappend short_rows [list $mode $class $repaired $short]
    }
  }

  # margins
  # Each class's margin is the aim plus the 99th percentile of its gap over
  # both modes, rounded up to 0.5 ps, once against the flow's extraction
  # and once against sign-off where its figures are given; the larger is
  # proposed. An end is then taken as repaired to that margin on the
  # estimate and as losing its own gap after it.
  set sources [expr {[dict size $signoff] ? {extracted signoff} : {extracted}}]
  set class_gaps [dict create]
  foreach row $rows {
    lassign $row mode class pin slack_estimate slack_extracted slack_signoff buffered
    set gap [expr {$slack_estimate - $slack_extracted}]
    dict lappend class_gaps [list $class extracted] $gap
    if {"signoff" in $sources} {
      # a buffered end has no sign-off figure of this database
      if {$slack_signoff ne "-" && !$buffered} {
        set gap [expr {$slack_estimate - $slack_signoff}]
      }
      dict lappend class_gaps [list $class signoff] $gap
    }
  }
  set margins [dict create]
  set margin_rows {}
  foreach class {D SI} {
    set proposed 0.0
    set figures {}
    foreach source $sources {
      if {![dict exists $class_gaps [list $class $source]]} {
        error "no $class end below $window ps"
      }
      set p99 [percentile [lsort -real [dict get $class_gaps [list $class $source]]] 0.99]
      set margin [expr {ceil(2.0 * ($aim + max(0.0, $p99))) / 2.0}]
      lappend figures [format %.1f $margin]
      set proposed [expr {max($proposed, $margin)}]
    }
    dict set margins $class $proposed
    set left {}
    foreach source $sources {
      set pins [dict create]
      foreach row [lmap row $rows {expr {[lindex $row 1] eq $class ? $row : [continue]}}] \
              gap [dict get $class_gaps [list $class $source]] {
        set slack_estimate [lindex $row 3]
        if {max($slack_estimate, $proposed) - $gap < $aim} {
          dict set pins [lindex $row 2] 1
        }
      }
      lappend left [dict size $pins]
    }
    lappend margin_rows [list $class {*}$figures [format %.1f $proposed] {*}$left]
  }

  # report
  set counts [lmap mode $modes {string cat "$mode " [dict size [dict get $estimate $mode]]}]
  set rst [open $out_dir/summary.rst w]
  set title "Hold gap of $level"
  puts $rst "$title\n[string repeat = [string length $title]]\n"
  puts $rst [format "Hold is timed at FF on %s, before the hold ECO stage, in sign-off's modes (%s) with %s.\
    Each end is timed twice: on the repair's estimate (the router's global routes under the flow's constraints,\
    estimate_parasitics -global_routing) and on the detailed routes extracted with the kit's rules. The gap is\
    the estimated slack less the extracted one, so a positive gap is optimism of the estimate. Of the timed ends\
    (%s), only those whose estimated or extracted slack is below %s ps are counted, since the ends far above\
    it can't need a margin. Percentiles are nearest-rank.\n" \
    $database [join $modes ", "] [file tail $sdc] [join $counts ", "] $window]
  set header {mode class ends "mean (ps)" "median (ps)" "95% (ps)" "99% (ps)" "max (ps)"}
  puts $rst "Estimate less extracted\n-----------------------\n"
  puts $rst "[rst_table $header $gap_rows]\n"
  puts $rst "Ends at or above the repair margin of $margin_now ps on the estimate, and of these those below $aim ps on\
    extracted wires:\n"
  puts $rst "[rst_table [list mode class "at $margin_now ps or more" "below $aim ps extracted"] $short_rows]\n"
  if {[dict size $signoff]} {
    puts $rst "Estimate less sign-off\n----------------------\n"
    puts $rst [format "Sign-off timed the final database, after the hold ECO stage, with its own extraction. The\
      %d ends that the stage buffered are left out.\n" [llength $eco_ends]]
    puts $rst "[rst_table $header $signoff_rows]\n"
  }
  puts $rst "Margins\n-------\n"
  puts $rst [format "The margin of a class is the %s ps aim plus the 99th percentile of its gap over the modes,\
    rounded up to 0.5 ps, against the flow's extraction and, where given, against sign-off (the ends that the hold ECO\
    stage buffered keep their extracted gap there). The larger is proposed. An end is taken as repaired to\
    the proposed margin on the estimate and as losing its own gap after it. The ends that would still come out\
    below %s ps are left to the hold ECO stage, each counted once over the modes. The repair's own buffers change\
    the wires of the ends they pad, which this does not model.\n" $aim $aim]
  set header [concat class [lmap source $sources {string cat "from " $source " (ps)"}] {"proposed (ps)"} \
    [lmap source $sources {string cat "ECO ends, " $source}]]
  puts $rst [rst_table $header $margin_rows]
  close $rst

  foreach row $gap_rows {
    puts "hold gap [join $row " "]"
  }
  foreach row $margin_rows {
    puts "hold gap margin [join $row " "]"
  }
  puts [format "hold gap: %s/summary.rst and ends.tsv, %d ends below %s ps, %.0f s" $out_dir [llength $rows] $window \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
} message]} {
  puts "FAIL hold gap: $message"
  exit 1
}
