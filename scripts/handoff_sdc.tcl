source scripts/clock_arrival.tcl
set slow $arrivals
set output $::env(HANDOFF_OUTPUT)

# fast corner arrivals, from a session of their own
set file [open $::env(HANDOFF_FAST_ARRIVAL)]
set fast [string trim [read $file]]
close $file
foreach name [dict keys $slow] {
  if {![dict exists $fast $name] || ![string is double -strict [dict get $fast $name]]} {
    error "no fast corner arrival of $name in $::env(HANDOFF_FAST_ARRIVAL)"
  }
}

# constraints as the timer holds them
set dump $output.dump
write_sdc -no_timestamp -digits 4 $dump
set file [open $dump]
set dumped [split [read $file] \n]
close $file
file delete $dump

# port delays against the clock port
# A delay against the reference pin has the register's clock arrival added
# for an input and taken off for an output, slow for -max and fast for -min.
# The arrival is derated as the constraints derate the clock path, late where
# a later clock makes the check harder (input launch, output hold) and early
# elsewhere. The credit for the clock path that the port and the register
# share is left out, so the file is a few ps stricter than the reference pin.
set late_derate 1.05
set early_derate 0.95
set port_delay {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
set body {}
set moved 0
foreach line $dumped {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp $port_delay $line -> command budget clock side ports]} {
      error "port delay without a reference pin or in an unknown form: $line"
    }
    set arrival [dict get [expr {$side eq "max" ? $slow : $fast}] $clock]
    if {$command eq "set_input_delay"} {
      set delay [expr {$budget + $arrival * ($side eq "max" ? $late_derate : $early_derate)}]
    } else {
      set delay [expr {$budget - $arrival * ($side eq "max" ? $early_derate : $late_derate)}]
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $delay $clock $side $ports]
    incr moved
  }
  lappend body $line
}
if {$moved == 0} {
  error "write_sdc gave no port delays"
}

# nothing may lead back to this machine's tools
set text [join $body \n]
foreach pattern {{-reference_pin} {(^|[\n;\[])\s*(source|exec)\s} {auto_execok} {env\(}} {
  if {[regexp -- $pattern $text found]} {
    error "the hand-off SDC still holds '[string trim $found]'"
  }
}

set time_unit [sta::unit_scale_abbrev_suffix time]
set load_unit [sta::unit_scale_abbrev_suffix capacitance]
proc arrival_list {arrivals} {
  join [lmap {name arrival} $arrivals { format "%s %.1f" $name $arrival }] ", "
}
set file [open $output w]
puts $file "# [[ord::get_db_block] getName], $mode mode, for timing the block on its own"
puts $file "# times in $time_unit, loads in $load_unit"
puts $file "# input and output delays count from the clock port. the budgets behind"
puts $file "# them count from the mean clock arrival at the registers, so that arrival"
puts $file "# is added to input delays and taken off output delays: the slow corner's"
puts $file "# for -max ([arrival_list $slow] $time_unit) and the fast corner's for -min"
puts $file "# ([arrival_list $fast] $time_unit), derated by $late_derate or $early_derate"
puts $file "# whichever makes the check harder, so the file suits setup at the slow"
puts $file "# corner and hold at the fast one."
puts $file "set_units -time $time_unit -capacitance $load_unit"
puts $file "set_operating_conditions -analysis_type on_chip_variation"
puts $file $text
close $file
puts "hand-off SDC, $mode mode: $moved port delays moved to the clock port"
