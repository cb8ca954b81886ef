source scripts/own_check.tcl

# one window's power of the listed instances from the text report
# Every line must parse and every instance must appear exactly once.
proc read_instance_power {path names} {
  set lines [split [string trimright [read_text $path] \n] \n]
  if {![regexp {^\s*Internal\s+Switching\s+Leakage\s+Total$} [lindex $lines 0]]
      || ![regexp {^\s*Power\s+Power\s+Power\s+Power \(Watts\)$} [lindex $lines 1]]
      || ![regexp {^-+$} [lindex $lines 2]]} {
    error "no instance power header in $path"
  }
  set number {[-+]?\d+\.\d+e[-+]\d+}
  set power [dict create]
  foreach line [lrange $lines 3 end] {
    if {![regexp "^\\s*($number) ($number) ($number) ($number) (\\S+)\$" $line -> \
            internal switching leakage total name]} {
      error "can't parse this line of $path: '$line'"
    }
    # the report escapes brackets in names
    regsub -all {\\(.)} $name {\1} name
    if {[dict exists $power $name]} {
      error "$name appears twice in $path"
    }
    dict set power $name [list $internal $switching $leakage $total]
  }
  foreach name $names {
    if {![dict exists $power $name]} {
      error "no power for $name in $path"
    }
  }
  if {[dict size $power] != [llength $names]} {
    error "$path holds [dict size $power] instances, [llength $names] were asked for"
  }
  return $power
}

# sums of internal, switching, leakage and total power and the cell count
# of each part of a breakdown
proc add_up {power part_of} {
  set sums [dict create]
  dict for {name values} $power {
    set part [dict get $part_of $name]
    if {![dict exists $sums $part]} {
      dict set sums $part {0 0 0 0 0}
    }
    set sum [dict get $sums $part]
    foreach index {0 1 2 3} {
      lset sum $index [expr {[lindex $sum $index] + [lindex $values $index]}]
    }
    lset sum 4 [expr {[lindex $sum 4] + 1}]
    dict set sums $part $sum
  }
  return $sums
}

proc check_sum {what sums total} {
  set sum 0.0
  dict for {part values} $sums {
    set sum [expr {$sum + [lindex $values 3]}]
  }
  if {abs($sum - $total) > 0.001 * abs($total)} {
    error [format "%s: the parts add up to %.6f mW, the total is %.6f mW" $what [expr {1e3 * $sum}] [expr {1e3 * $total}]]
  }
}

# a text table, first column left-aligned, the others right-aligned
proc table {title header rows} {
  set widths [lrepeat [llength $header] 0]
  foreach row [list $header {*}$rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set lines [list $title ""]
  foreach row [list $header {*}$rows] {
    set cells [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach cell [lrange $row 1 end] width [lrange $widths 1 end] {
      lappend cells [format %*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 3} {
      lappend lines [string repeat - [string length [lindex $lines end]]]
    }
  }
  lappend lines ""
  return $lines
}

# the combinational cell that drives a net, if any
proc combinational_driver {net} {
  global driver kind
  if {[info exists driver($net)] && [info exists kind($driver($net))] && $kind($driver($net)) eq "combinational"} {
    return $driver($net)
  }
  return ""
}

# combinational cells that reach the nets, walking backward
proc walk_back {nets} {
  global inputs
  set reached [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set name [combinational_driver [lindex $nets $index]]
    if {$name ne "" && ![dict exists $reached $name]} {
      dict set reached $name 1
      foreach input $inputs($name) {
        lappend nets [lindex $input 1]
      }
    }
  }
  return $reached
}

proc milliwatts {watts} {
  return [format %.4f [expr {1e3 * $watts}]]
}

proc share {part total} {
  return [format %.1f%% [expr {$total == 0 ? 0 : 100.0 * $part / $total}]]
}

# the hclk register groups of the plan, by base name
# The derivative's gated queue entries and coefficient and offset words
# carry the generate blocks' names (entry_word[i].value).
proc register_group {name} {
  regsub {\$.*$} $name {} base
  regsub -all {\[\d+\]} $base {} base
  regsub {_word\.value$} $base {} base
  switch -regexp -- $base {
    {^u_queue\.entry$} {return "queue entries"}
    {^u_ahb_regs\.(coef|offset|center_[a-z]+|weight_[a-z]+|inner|outer|gain|back_[a-z]+|idle_cycles)$} {
      return "staged parameters"
    }
    {^u_ahb_regs\.sample_(x0|x1|y0|y1)$} {return "sampler rectangle"}
    {^u_ahb_regs\.(lat_index|lat_data_lo|lat_data_hi)$} {return "lattice staging"}
    default {return "other hclk registers"}
  }
}

if {[catch {
  set def [input_file OWN_DEF]
  set sdc [input_file OWN_SDC]
  set work [setting OWN_WORK]
  file mkdir $work
  set report $work/breakdown.txt
  file delete $report
  set dumps [dict create idle [input_file IDLE_VCD] workload [input_file WORKLOAD_VCD]]

  # typical corner, as the idle power check reads it
  read_kit_lefs
  if {[info exists ::env(OWN_LIB_DIR)] && $::env(OWN_LIB_DIR) ne ""} {
    set lib_dir $::env(OWN_LIB_DIR)
  } else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  }
  foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120 \
                       INVBUF_${vt}_TT_nldm_220122 SEQ_${vt}_TT_nldm_220123] {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_$library.lib*]
      if {[llength $files] != 1} {
        error "expected one library asap7sc7p5t_$library in $lib_dir, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $lib_dir/$::lattice_macro.lib
  read_def $def
  set SIGNOFF_MODE func
  read_sdc $sdc
  if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef [input_file OWN_SPEF]
    set parasitics "extracted parasitics"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }

  # cells in STA's power groups
  # A cell whose outputs all lie in the clock network is in the Clock
  # group, so fill, tap and decap cells, which have no outputs, count there.
  foreach inst [all_registers -cells] {
    set register([get_full_name $inst]) 1
  }
  set standard_cells {}
  set names {}
  set macros 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      set kind($name) macro
      incr macros
    } else {
      lappend standard_cells $inst
      lappend names $name
    }
    set inputs($name) {}
    set outputs($name) {}
    set clock_outputs 0
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -of_objects $pin]
      set net [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
      set pin_name [get_full_name $pin]
      switch [get_property $pin direction] {
        input {
          set is_clock [sta::is_clock $pin]
          lappend inputs($name) [list $pin_name $net $is_clock]
          if {$net ne ""} {
            lappend loads($net) [list $name $pin_name $is_clock]
          }
        }
        output {
          lappend outputs($name) $net
          incr clock_outputs [sta::is_clock $pin]
          if {$net ne ""} {
            set driver($net) $name
          }
        }
        default {
          error "$pin_name is [get_property $pin direction], expected input or output"
        }
      }
    }
    if {[info exists kind($name)]} {
      continue
    }
    if {[llength $outputs($name)] == 0} {
      set kind($name) fill
    } elseif {$clock_outputs == [llength $outputs($name)]} {
      set kind($name) clock
    } elseif {[info exists register($name)]} {
      set kind($name) register
    } else {
      set kind($name) combinational
    }
  }
  foreach net [get_nets *] {
    foreach port [get_ports -of_objects $net] {
      if {$port eq "NULL"} {
        continue
      }
      if {[get_property $port direction] eq "output"} {
        set output_port([get_full_name $net]) 1
      } else {
        set driver([get_full_name $net]) port:[get_full_name $port]
      }
    }
  }
  puts "[llength $standard_cells] standard cells, $macros macros"

  # clock domains of the registers and the clock tree
  # The trace runs from each clock port through buffers, inverters and
  # clock gates to the clock pins of registers and macros. Every pin it
  # reaches must be one that STA puts in the clock network, and the other
  # way round.
  foreach clock {vclk hclk} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set nets {}
    foreach net [array names driver] {
      if {$driver($net) eq "port:$port"} {
        lappend nets $net
      }
    }
    if {[llength $nets] != 1} {
      error "clock $clock: port $port drives [llength $nets] nets"
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {![info exists loads($net)]} {
        continue
      }
      foreach load $loads($net) {
        lassign $load name pin_name is_clock
        if {!$is_clock} {
          error "clock $clock reaches $pin_name, which is not in STA's clock network"
        }
        set traced($pin_name) 1
        dict set domains($name) $clock 1
        switch $kind($name) {
          clock {
            set parent($name) $driver($net)
            if {![info exists seen($clock,$name)]} {
              set seen($clock,$name) 1
              lappend nets {*}$outputs($name)
            }
          }
          register - macro {
            set parent($name) $driver($net)
            lappend sinks($clock) $name
          }
          default {
            error "clock $clock reaches $pin_name of a $kind($name) cell"
          }
        }
      }
    }
  }
  foreach name [array names inputs] {
    foreach input $inputs($name) {
      lassign $input pin_name net is_clock
      if {$is_clock && ![info exists traced($pin_name)]} {
        error "$pin_name is in STA's clock network, but no clock port reaches it through the clock tree"
      }
    }
  }
  foreach clock {vclk hclk} {
    set expected {}
    foreach inst [all_registers -cells -clock $clock] {
      lappend expected [get_full_name $inst]
    }
    set found [lsort -unique $sinks($clock)]
    if {$found ne [lsort -unique $expected]} {
      error "clock $clock: the trace reaches [llength $found] registers and macros, STA clocks [llength $expected]"
    }
  }
  foreach name [array names kind] {
    if {$kind($name) in {register macro clock}} {
      if {![info exists domains($name)]} {
        set domain($name) none
      } elseif {[dict size $domains($name)] == 2} {
        set domain($name) both
      } else {
        set domain($name) [dict keys $domains($name)]
      }
    }
  }

  # units of the registers and the clock tree
  # Registers carry their unit in the instance name. A clock-tree cell goes
  # to the unit that holds most of the registers it clocks.
  foreach name [array names kind] {
    if {$kind($name) in {register macro}} {
      if {![regexp {^(u_[^.]+)\.} $name -> unit($name)]} {
        error "register $name carries no unit in its name"
      }
      set cell [expr {[info exists parent($name)] ? $parent($name) : ""}]
      while {[info exists kind($cell)]} {
        dict incr clocked($cell) $unit($name)
        set cell $parent($cell)
      }
    }
  }
  foreach name $names {
    if {$kind($name) eq "clock"} {
      if {![info exists clocked($name)]} {
        error "clock-tree cell $name clocks no register"
      }
      set counts $clocked($name)
      set unit($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
    }
  }

  # combinational cells by the registers their outputs reach
  # The walk runs backward from the non-clock inputs of registers, macros
  # and clock gates through combinational cells. Scan inputs (SI, SE) are
  # walked apart, so that the scan path and the scan enable tree do not
  # count as functional logic. A cell's domain is the set of clocks it
  # reaches at any depth. Its unit is that of its nearest loads: at the
  # depth where the walk first reaches it, the unit of most of its load
  # pins wins, and a tie goes to the unit first in name order.
  set endpoints {}
  set scan_nets {}
  foreach name [array names kind] {
    if {$kind($name) in {register macro clock}} {
      foreach input $inputs($name) {
        lassign $input pin_name net is_clock
        if {$is_clock || $net eq ""} {
          continue
        }
        if {[regexp {/(SI|SE)$} $pin_name]} {
          lappend scan_nets $net
        } else {
          lappend endpoints [list $net $domain($name) $unit($name)]
        }
      }
    }
  }
  foreach clock {vclk hclk} {
    set nets {}
    foreach endpoint $endpoints {
      lassign $endpoint net sink_domain
      if {$sink_domain in [list $clock both]} {
        lappend nets $net
      }
    }
    set reach($clock) [walk_back $nets]
  }
  set reach(ports) [walk_back [array names output_port]]
  set reach(scan) [walk_back $scan_nets]

  set votes [dict create]
  foreach endpoint $endpoints {
    lassign $endpoint net sink_domain sink_unit
    set name [combinational_driver $net]
    if {$name ne ""} {
      dict set votes $name $sink_unit \
        [expr {[dict exists $votes $name $sink_unit] ? [dict get $votes $name $sink_unit] + 1 : 1}]
    }
  }
  while {[dict size $votes] > 0} {
    set level {}
    dict for {name counts} $votes {
      set unit($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
      lappend level $name
    }
    set votes [dict create]
    foreach name $level {
      foreach input $inputs($name) {
        set source [combinational_driver [lindex $input 1]]
        if {$source ne "" && ![info exists unit($source)]} {
          dict set votes $source $unit($name) \
            [expr {[dict exists $votes $source $unit($name)] ? [dict get $votes $source $unit($name)] + 1 : 1}]
        }
      }
    }
  }

  foreach name $names {
    switch $kind($name) {
      combinational {
        set vclk [dict exists $reach(vclk) $name]
        set hclk [dict exists $reach(hclk) $name]
        if {$vclk && $hclk} {
          set domain($name) both
        } elseif {$vclk} {
          set domain($name) vclk
        } elseif {$hclk} {
          set domain($name) hclk
        } elseif {[dict exists $reach(ports) $name]} {
          set domain($name) ports
        } elseif {[dict exists $reach(scan) $name]} {
          set domain($name) scan
        } else {
          set domain($name) none
        }
        if {![info exists unit($name)]} {
          set unit($name) "($domain($name))"
        }
      }
      fill {
        set domain($name) "fill, tap, decap"
        set unit($name) "fill, tap, decap"
      }
    }
  }

  # labels of every standard cell for each breakdown
  set group_names {register "registers" clock "clock tree" combinational "combinational" fill "fill, tap, decap"}
  set by_group [dict create]
  set by_domain [dict create]
  set by_domain_group [dict create]
  set by_unit [dict create]
  set by_unit_group [dict create]
  set by_register_group [dict create]
  set hclk_flops [dict create]
  foreach name $names {
    dict set by_group $name $kind($name)
    dict set by_domain $name $domain($name)
    dict set by_unit $name $unit($name)
    dict set by_unit_group $name [list $unit($name) $kind($name)]
    dict set by_domain_group $name [list $domain($name) $kind($name)]
    if {$kind($name) eq "register" && $domain($name) eq "hclk"} {
      dict set by_register_group $name [register_group $name]
      dict incr hclk_flops [register_group $name]
    } else {
      dict set by_register_group $name ""
    }
  }

  # power of each window
  package require json
  set power [dict create]
  dict for {test path} $dumps {
    read_vcd -scope power_dump/bench/dut $path
    report_activity_annotation > $work/${test}_annotation.txt
    set annotation [read_text $work/${test}_annotation.txt]
    if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> missing]} {
      error "no activity annotation from $path"
    }
    if {$missing > 0.01 * ($annotated + $missing)} {
      error "$missing of [expr {$annotated + $missing}] pins have no activity from $path"
    }
    report_power -format json -digits 6 > $work/${test}_groups.json
    set groups [json::json2dict [read_text $work/${test}_groups.json]]
    set standard [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    report_power -instances $standard_cells -digits 6 > $work/${test}_instances.rpt
    set instances [read_instance_power $work/${test}_instances.rpt $names]

    # parts against STA's groups and the check's standard-cell figure
    set sums [add_up $instances $by_group]
    foreach {sta_group parts} {Sequential register Clock {clock fill} Combinational combinational} {
      set sum 0.0
      foreach part $parts {
        if {[dict exists $sums $part]} {
          set sum [expr {$sum + [lindex [dict get $sums $part] 3]}]
        }
      }
      set expected [dict get $groups $sta_group total]
      if {abs($sum - $expected) > 0.001 * abs($expected)} {
        error [format "%s: %s cells add up to %.6f mW, STA's %s group is %.6f mW" $test $parts \
                 [expr {1e3 * $sum}] $sta_group [expr {1e3 * $expected}]]
      }
    }
    foreach {what part_of} [list group $by_group domain $by_domain unit $by_unit \
                              "hclk register group" $by_register_group] {
      check_sum "$test, by $what" [add_up $instances $part_of] $standard
    }
    dict set power $test standard $standard
    dict set power $test instances $instances
    puts [format "%s: %.4f mW of standard cells, %d instances read" $test [expr {1e3 * $standard}] [dict size $instances]]
  }

  # raw data
  set file [open $work/instances.tsv w]
  puts $file [join {instance master group domain unit hclk_register_group idle_internal idle_switching
                    idle_leakage idle_total workload_internal workload_switching workload_leakage workload_total} \t]
  foreach name $names inst $standard_cells {
    puts $file [join [list $name [get_property $inst ref_name] $kind($name) $domain($name) $unit($name) \
                        [dict get $by_register_group $name] {*}[dict get $power idle instances $name] \
                        {*}[dict get $power workload instances $name]] \t]
  }
  close $file

  # tables
  set lines [list \
    [format "Standard-cell power at the typical corner, vclk %.0f ps, %s, macros left out" \
       [get_property [get_clocks vclk] period] $parasitics] \
    "design: $def" \
    "idle window: [dict get $dumps idle]" \
    "full-load window: [dict get $dumps workload]" \
    "" \
    "Power is in mW, and shares are of the window's standard-cell power. Registers and" \
    "clock-tree cells take the clock that reaches their clock pin. Combinational cells take" \
    "the clocks of the register inputs that they reach backward, \"ports\" when they reach" \
    "output ports only, and \"scan\" when they reach only scan inputs (SI, SE). Registers" \
    "carry their unit in their name, a clock-tree cell goes to the unit of most of the" \
    "registers it clocks, and a combinational cell to the unit of its nearest loads (most" \
    "load pins at the first depth at which the backward walk reaches it, ties to the unit" \
    "first by name)." \
    ""]
  set windows {idle "Idle window" workload "Full-load window"}
  dict for {test title} $windows {
    set instances [dict get $power $test instances]
    set standard [dict get $power $test standard]

    set rows {}
    set sums [add_up $instances $by_group]
    foreach {part label} $group_names {
      if {![dict exists $sums $part]} {
        continue
      }
      lassign [dict get $sums $part] internal switching leakage total count
      lappend rows [list $label $count [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] \
                      [milliwatts $total] [share $total $standard]]
    }
    lassign {0 0 0 0 0} internal switching leakage total count
    dict for {part values} $sums {
      foreach variable {internal switching leakage total count} value $values {
        set $variable [expr {[set $variable] + $value}]
      }
    }
    lappend rows [list "standard cells" $count [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] \
                    [milliwatts $total] [share $total $standard]]
    lappend lines {*}[table "$title, by group" {group cells internal switching leakage total share} $rows]

    foreach {what labels part_of} [list "clock domain" {vclk hclk both ports scan none "fill, tap, decap"} $by_domain_group \
                                     unit {} $by_unit_group] {
      set sums [add_up $instances $part_of]
      set parts [dict create]
      dict for {key values} $sums {
        lassign $key part group
        if {![dict exists $parts $part]} {
          dict set parts $part {register 0 clock 0 combinational 0 fill 0 leakage 0 total 0 count 0}
        }
        dict set parts $part $group [expr {[dict get $parts $part $group] + [lindex $values 3]}]
        foreach field {leakage total count} index {2 3 4} {
          dict set parts $part $field [expr {[dict get $parts $part $field] + [lindex $values $index]}]
        }
      }
      if {$labels eq {}} {
        set labels [lsort -stride 2 -index 1 -real -decreasing [concat {*}[lmap {part values} $parts {
          list $part [dict get $values total]
        }]]]
        set labels [lmap {part total} $labels {set part}]
      }
      set rows {}
      foreach part $labels {
        if {![dict exists $parts $part]} {
          continue
        }
        set values [dict get $parts $part]
        lappend rows [list $part [dict get $values count] [milliwatts [dict get $values register]] \
                        [milliwatts [dict get $values clock]] [milliwatts [dict get $values combinational]] \
                        [milliwatts [dict get $values leakage]] [milliwatts [dict get $values total]] \
                        [share [dict get $values total] $standard]]
      }
      set heading [expr {$what eq "unit" ? "unit" : "domain"}]
      lappend lines {*}[table "$title, by $what" [list $heading cells registers "clock tree" combinational leakage total share] $rows]
    }

    set sums [add_up $instances $by_register_group]
    set plan {"queue entries" 600 "staged parameters" 336 "sampler rectangle" 48 "lattice staging" 75 "other hclk registers" ""}
    set rows {}
    lassign {0 0 0 0 0} internal switching leakage total count
    foreach {part planned} $plan {
      if {![dict exists $sums $part]} {
        lappend rows [list $part 0 $planned 0 0 0 0 ""]
        continue
      }
      lassign [dict get $sums $part] part_internal part_switching part_leakage part_total part_count
      foreach variable {internal switching leakage total count} value [dict get $sums $part] {
        set $variable [expr {[set $variable] + $value}]
      }
      lappend rows [list $part $part_count $planned [milliwatts $part_internal] [milliwatts $part_switching] \
                      [milliwatts $part_leakage] [milliwatts $part_total] [share $part_total $standard]]
    }
    lappend rows [list "hclk registers" $count 1117 [milliwatts $internal] [milliwatts $switching] \
                    [milliwatts $leakage] [milliwatts $total] [share $total $standard]]
    lappend lines {*}[table "$title, hclk registers by group" \
                        {"register group" flops plan internal switching leakage total share} $rows]
  }

  # idle against full load
  set idle_sums [add_up [dict get $power idle instances] $by_group]
  set workload_sums [add_up [dict get $power workload instances] $by_group]
  set rows {}
  foreach {part label} [concat $group_names [list standard "standard cells"]] {
    if {$part eq "standard"} {
      set idle 0.0
      set workload 0.0
      dict for {group values} $idle_sums {
        set idle [expr {$idle + [lindex $values 3]}]
        set workload [expr {$workload + [lindex [dict get $workload_sums $group] 3]}]
      }
    } elseif {[dict exists $idle_sums $part]} {
      set idle [lindex [dict get $idle_sums $part] 3]
      set workload [lindex [dict get $workload_sums $part] 3]
    } else {
      continue
    }
    lappend rows [list $label [milliwatts $idle] [milliwatts $workload] [share $idle $workload]]
  }
  lappend lines {*}[table "Idle against full load" {group idle "full load" "idle share"} $rows]

  # hclk flops against the plan
  set differences {}
  dict for {part planned} {"queue entries" 600 "staged parameters" 336 "sampler rectangle" 48 "lattice staging" 75} {
    set found [expr {[dict exists $hclk_flops $part] ? [dict get $hclk_flops $part] : 0}]
    if {$found != $planned} {
      lappend differences "$part $found (plan $planned)"
    }
  }
  set all_hclk [llength [lsort -unique $sinks(hclk)]]
  if {$all_hclk != 1117} {
    lappend differences "all hclk registers $all_hclk (plan 1117)"
  }
  if {[llength $differences] == 0} {
    lappend lines "hclk flops as the plan counts them: queue entries 600, staged parameters 336, sampler rectangle 48, lattice staging 75, all $all_hclk"
  } else {
    lappend lines "hclk flops differ from the plan: [join $differences {, }]"
  }
  lappend lines [format "the idle power check's standard-cell figures (Total less Macro and Pad): idle %.3f mW, full load %.3f mW" \
                   [expr {1e3 * [dict get $power idle standard]}] [expr {1e3 * [dict get $power workload standard]}]]

  set file [open $report.new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $report.new $report
  puts [join $lines \n]
} message]} {
  puts "power breakdown can't run: $message"
  exit 1
}
