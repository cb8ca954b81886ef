source flow/libraries.tcl
package require json

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# power of the listed instances in watts, by name
proc instance_power {instances} {
  set path $::out_dir/power.json
  report_power -instances $instances -format json -digits 9 > $path
  set power [dict create]
  foreach row [json::json2dict [read_text $path]] {
    dict set power [dict get $row name] [dict get $row total]
  }
  return $power
}

proc design_power {} {
  set path $::out_dir/power.json
  report_power -format json -digits 9 > $path
  return [dict get [json::json2dict [read_text $path]] Total total]
}

# the pin shapes of a supply net on M9
proc pin_shapes {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr count
        }
      }
    }
  }
  return $count
}

# the instance pin farthest from its rail in the solver's voltage file
proc worst_pin {path ground} {
  set lines [split [string trim [read_text $path]] \n]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $path"
  }
  set worst {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] instance terminal layer x y voltage
    if {$worst eq "" || ($ground ? $voltage > [lindex $worst 5] : $voltage < [lindex $worst 5])} {
      set worst [list $instance $terminal $layer $x $y $voltage]
    }
  }
  if {$worst eq ""} {
    error "no pin in $path"
  }
  return $worst
}

if {[catch {
  set input [setting IR_INPUT]
  set out_dir [setting IR_DIR]
  if {![file isfile $input] || [file size $input] == 0} {
    error "no placed layout $input"
  }
  file mkdir $out_dir
  if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
  }

  # placed layout
  # OpenROAD refuses the router's databases (a newer schema), so a level
  # is normally read from its placed DEF with the kit's LEFs.
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $input
  }

  # typical corner, functional mode
  foreach library [kit_liberty tt] {
    read_liberty $library
  }
  set SIGNOFF_MODE func
  read_sdc [setting SDC_FILE]

  # parasitics and the grid's resistance
  # M8 and M9 have no resistance in the kit, so they get the grid stage's
  source $setrc_file
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement

  # clocks at their sinks
  # The placed netlist has no clock tree yet, so a clock gate would switch
  # its whole unbuffered clock net from one spot, and the slews of such
  # nets would clip the activity of every clock pin behind them. Each
  # clock is moved to the clock pins of its registers and macros, as the
  # tree will deliver it.
  set sinks {}
  foreach clock [all_clocks] {
    lappend sinks [get_full_name $clock] [get_property $clock period] [all_registers -clock $clock -clock_pins]
  }
  delete_clock [all_clocks]
  foreach {name period pins} $sinks {
    create_clock -name $name -period $period -add $pins
  }

  # every other net toggles at a tenth of the fastest clock
  set_power_activity -global -activity 0.1

  # lattice macros at their Liberty power plus 3 mW, as the sign-off IR
  # check counts them
  # The extra power is drawn through a faster clock on the macros' clock
  # pins: with the internal energy of a clock edge taken from two clock
  # rates, the rate is set that adds exactly the extra power.
  set extra 3e-3
  set macros [get_cells -hierarchical -filter "ref_name == $lattice_macro" *]
  if {![llength $macros]} {
    error "no $lattice_macro in $input"
  }
  set clock_pins [get_pins -of_objects $macros -filter "lib_pin_name == clk"]
  if {[llength $clock_pins] != [llength $macros]} {
    error "[llength $clock_pins] clock pins on [llength $macros] macros"
  }
  set clock [get_property [lindex $clock_pins 0] clocks]
  if {[llength $clock] != 1} {
    error "the macros' clock pins see [llength $clock] clocks"
  }
  set period [get_property $clock period]
  set before [instance_power $macros]
  create_clock -name ir_macro -period [expr {$period / 2.0}] -add $clock_pins
  set doubled [instance_power $macros]
  set energy [expr {([tcl::mathop::+ {*}[dict values $doubled]] - [tcl::mathop::+ {*}[dict values $before]])
                    / [llength $macros] / (2.0 / ($period / 2.0) - 2.0 / $period)}]
  if {$energy <= 0} {
    error "the macros' clock pins draw no power"
  }
  set macro_period [expr {2.0 / (2.0 / $period + $extra / $energy)}]
  create_clock -name ir_macro -period $macro_period -add $clock_pins
  set after [instance_power $macros]
  set rows {}
  dict for {name power} $before {
    set added [expr {[dict get $after $name] - $power}]
    if {abs($added - $extra) > 1e-3 * $extra} {
      error [format "%s draws %.4f mW more, not %.4f mW" $name [expr {1e3 * $added}] [expr {1e3 * $extra}]]
    }
    lappend rows [format "%-40s %9.4f %9.4f" $name [expr {1e3 * $power}] [expr {1e3 * [dict get $after $name]}]]
  }
  set file [open $out_dir/macros.txt w]
  puts $file [format "%-40s %9s %9s" macro Liberty "+[format %g [expr {1e3 * $extra}]] mW"]
  puts $file [join $rows \n]
  close $file
  puts [read_text $out_dir/macros.txt]
  puts [format "macro clock pins at %.1f ps instead of %.1f ps (%s)" $macro_period $period [get_full_name $clock]]

  set total [design_power]
  set macro_total [tcl::mathop::+ {*}[dict values $after]]

  # static drop per rail, fed at the pin shapes on M9
  # The solver takes a net's placed pins as ideal sources, and models
  # sources of its own only for a net without pins, so a run that reports
  # such sources is refused.
  set summary {}
  foreach net {VDD VSS} {
    set shapes [pin_shapes $net]
    if {$shapes == 0} {
      error "$net has no pin shape on M9"
    }
    set voltage_file $out_dir/$net.csv
    file delete $voltage_file
    # with_output_to_variable runs its body in a scope of its own and
    # returns an error of the body as its value
    set returned [with_output_to_variable report [list analyze_power_grid -net $net -voltage_file $voltage_file]]
    puts $report
    if {[regexp {PSM-007[123]} $report]} {
      error "the solver modeled sources of its own for $net"
    }
    if {![regexp -line {^Supply voltage\s*:\s*(\S+) V$} $report -> supply]
        || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V$} $report -> solver_drop]
        || ![regexp -line {^Total power\s*:\s*(\S+) W$} $report -> solver_power]} {
      set reason $returned
      regexp -line {^\[ERROR [^]]+\] .*$} $report reason
      error "analyze_power_grid gives no drop for $net: $reason"
    }
    if {$net eq "VDD"} {
      set vdd $supply
    }
    if {abs($solver_power - $total) > 0.01 * $total} {
      error [format "the solver draws %s W from %s, the cells %.6f W" $solver_power $net $total]
    }
    lassign [worst_pin $voltage_file [expr {$net eq "VSS"}]] instance terminal layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $vdd - $voltage}]
    if {abs($drop - $solver_drop) > 0.01 * $solver_drop} {
      error [format "%s: worst pin drop %.6f V, the solver's %s V" $net $drop $solver_drop]
    }
    lappend summary [format "ir estimate %s: worst drop %.2f mV (%.3f%% of %.2f V) at (%.2f, %.2f) um, %s/%s; fed at %d pin shapes on M9" \
      $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $vdd}] $vdd $x $y $instance $terminal $shapes]
  }
  lappend summary [format "ir estimate supply: %.2f mW, %.2f mA at %.2f V; %d %s at %.3f mW each, %.2f mW in all" \
    [expr {1e3 * $total}] [expr {1e3 * $total / $vdd}] $vdd [llength $macros] $lattice_macro \
    [expr {1e3 * $macro_total / [llength $macros]}] [expr {1e3 * $macro_total}]]
  set file [open $out_dir/summary.txt w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]
} message]} {
  puts "FAIL ir estimate: $message"
  exit 1
}
