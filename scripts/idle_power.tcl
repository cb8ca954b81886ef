source scripts/own_check.tcl
set check idle-power

# the first and last time stamps of a dump, in its own unit
proc dump_span {path} {
  set file [open $path]
  set first ""
  while {[gets $file line] >= 0} {
    if {[regexp {^#(\d+)} $line -> time]} {
      set first $time
    } elseif {[string match {$dumpvars*} $line]} {
      break
    }
  }
  seek $file [expr {max(0, [file size $path] - 65536)}]
  set last ""
  foreach {match time} [regexp -all -inline -line {^#(\d+)} [read $file]] {
    set last $time
  }
  close $file
  if {$first eq "" || $last eq "" || $last <= $first} {
    error "no time span in $path"
  }
  return [list $first $last]
}

if {[catch {
  set def [input_file OWN_DEF]
  set sdc [input_file OWN_SDC]
  set work [setting OWN_WORK]
  file mkdir $work
  set dumps [dict create idle [input_file IDLE_VCD] workload [input_file WORKLOAD_VCD]]

  # the level's targets: the ratio always, the absolute figures where set
  foreach {name default} {IDLE_MAX_PCT 15.0 IDLE_MAX_MW "" WORKLOAD_MAX_MW ""} {
    set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {$value ne "" && (![string is double -strict $value] || $value <= 0)} {
      error "$name is '$value', expected a positive number"
    }
    dict set limits $name $value
  }

  # the windows must be equally long
  dict for {test path} $dumps {
    lassign [dump_span $path] first last
    dict set spans $test [expr {$last - $first}]
    puts "$test: $path, $first to $last"
  }
  if {[dict get $spans idle] != [dict get $spans workload]} {
    result $check 0 "windows of [dict get $spans idle] and [dict get $spans workload] time units differ"
  }

  # typical corner
  read_kit_lefs
  # the kit's libraries, or the updated copy for the ECO database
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

  # Until the router's extraction exists, parasitics are estimated from
  # the placement with the platform's layer values.
  if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef [input_file OWN_SPEF]
    set parasitics "extracted parasitics"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }

  # standard-cell power, macros and pads aside
  package require json
  dict for {test path} $dumps {
    read_vcd -scope power_dump/bench/dut $path
    report_activity_annotation > $work/${test}_annotation.txt
    set annotation [read_text $work/${test}_annotation.txt]
    if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> missing]} {
      error "no activity annotation from $path"
    }
    puts "$test: $annotated pins annotated, $missing not"
    if {$missing > 0.01 * ($annotated + $missing)} {
      error "$missing of [expr {$annotated + $missing}] pins have no activity from $path"
    }
    report_power -digits 6 > $work/${test}_power.rpt
    report_power -format json -digits 6 > $work/${test}_power.json
    set groups [json::json2dict [read_text $work/${test}_power.json]]
    set total [dict get $groups Total total]
    set standard [expr {$total - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    if {$standard <= 0} {
      error "no standard-cell power in $work/${test}_power.json"
    }
    dict set power $test $standard
    puts [format "%s: %.4f mW of standard cells, %.4f mW in all" $test [expr {1e3 * $standard}] [expr {1e3 * $total}]]
  }

  set idle [expr {1e3 * [dict get $power idle]}]
  set workload [expr {1e3 * [dict get $power workload]}]
  set ratio [expr {100.0 * $idle / $workload}]
  set passed [expr {$ratio <= [dict get $limits IDLE_MAX_PCT]}]
  set figures [list [format "idle %.3f mW" $idle] [format "full load %.3f mW" $workload]]
  foreach name {IDLE_MAX_MW WORKLOAD_MAX_MW} value [list $idle $workload] index {0 1} {
    set limit [dict get $limits $name]
    if {$limit ne ""} {
      lset figures $index "[lindex $figures $index] (limit [format %g $limit] mW)"
      set passed [expr {$passed && $value <= $limit}]
    }
  }
  result $check $passed [format \
    "%s of standard cells, %.1f%% (limit %g%%), typical corner, vclk %.0f ps, %s" \
    [join $figures ", "] $ratio [dict get $limits IDLE_MAX_PCT] [get_property [get_clocks vclk] period] $parasitics]
} message]} {
  result $check 0 "can't run: $message"
}
