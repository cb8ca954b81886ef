source scripts/own_check.tcl
set check x-after-reset

if {[catch {
  set netlist [input_file OWN_NETLIST]
  set work [setting OWN_WORK]
  set models [setting OWN_MODELS]
  file mkdir $work

  set files $work/reset_x.f
  write_list $files [list tests/cases/reset_x_tb.sv $netlist {*}$models]
  set log $work/reset_x.log
  set status [simulate reset_x_tb $files {} $log 300]
  set text [read_text $log]

  set rows [regexp -all -inline -line \
    {^RESET OUTPUT (\S+) unknown_before (\d) checks (\d+) unknowns (\d+) first (\S+)$} $text]
  set verdict [regexp -all -inline -line {^RESET (PASS|FAIL) after (\d+) vclk cycles$} $text]
  # the revision that clears the key fields is looked at on those too
  set outputs 3
  if {[info exists ::env(OWN_PLUSARGS)] && "+cleared_fields" in $::env(OWN_PLUSARGS)} {
    set outputs 7
  }
  if {$status != 0 || [llength $rows] != $outputs * 6 || [llength $verdict] != 3} {
    error "simulation ended with status $status and no complete report, see $log"
  }

  set unknown {}
  set from_x {}
  foreach {line name before checks unknowns first} $rows {
    puts "$name: unknown before reset $before, $unknowns unknown of $checks looks"
    if {$unknowns > 0} {
      lappend unknown "$name from $first ns"
    }
    if {$before} {
      lappend from_x $name
    }
  }
  set cycles [lindex $verdict 2]
  if {[lindex $verdict 1] eq "PASS"} {
    set names {}
    foreach {line name before checks unknowns first} $rows {
      lappend names $name
    }
    result $check 1 "[join $names {, }] known for $cycles vclk cycles after minimum-length resets\
      (unknown before them: [expr {[llength $from_x] ? [join $from_x {, }] : {none}}])"
  }
  if {![llength $unknown]} {
    error "the simulation failed with no unknown output, see $log"
  }
  result $check 0 "unknown after reset: [join $unknown {, }]"
} message]} {
  result $check 0 "can't run: $message"
}
