source scripts/own_check.tcl
set check idle-power

if {[catch {
  set netlist [input_file OWN_NETLIST]
  set work [setting OWN_WORK]
  set models [setting OWN_MODELS]
  set bench [setting OWN_BENCH_FILES]
  file mkdir $work

  set files $work/power.f
  write_list $files [list {*}$bench tests/cases/power_dump.sv $netlist {*}$models]

  # a whole run of each test on the netlist gives its verdict and its window
  foreach test {idle workload} {
    set log $work/$test.log
    set status [simulate power_dump $files [list +test=$test] $log 300]
    set text [read_text $log]
    set verdicts [regexp -all -inline -line {^BENCH (?:PASS|FAIL)} $text]
    if {$status != 0 || [lindex $verdicts end] ne "BENCH PASS" || "BENCH FAIL" in $verdicts} {
      error "the bench's $test run ends with status $status and does not pass on the netlist, see $log"
    }
    foreach edge {start end} {
      set values [regexp -all -inline -line "^FIGURE ${test}_${edge}_ns (\\d+)\$" $text]
      if {[llength $values] != 2} {
        error "the bench's $test run prints no single FIGURE ${test}_${edge}_ns"
      }
      dict set window $test $edge [lindex $values 1]
    }
    puts "$test: [dict get $window $test start] ns to [dict get $window $test end] ns"
  }

  # Both dumps span the shorter window, from each test's start. The runs
  # are repeated with the dump on and stop at the window's end.
  set length [expr {min([dict get $window idle end] - [dict get $window idle start],
                        [dict get $window workload end] - [dict get $window workload start])}]
  if {$length <= 0} {
    error "empty window"
  }
  foreach test {idle workload} {
    set from [expr {[dict get $window $test start] * 1000}]
    set to [expr {$from + $length * 1000}]
    set log $work/${test}_dump.log
    set plusargs [list +test=$test +dump_file=$work/$test.vcd +dump_from_ps=$from +dump_to_ps=$to]
    set status [simulate power_dump $files $plusargs $log 300]
    set text [read_text $log]
    if {$status != 0 || ![regexp -line "^DUMP DONE $from ps to $to ps\$" $text]
        || ![regexp -line "^FIGURE ${test}_start_ns [dict get $window $test start]\$" $text]} {
      error "the $test run with the dump on did not repeat the first one, see $log"
    }
    puts "$test: $work/$test.vcd from $from ps to $to ps"
  }
} message]} {
  result $check 0 "can't run: $message"
}
