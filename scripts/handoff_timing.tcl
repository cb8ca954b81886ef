if {[catch {
  set signoff [auto_execok signoff]
  if {$signoff ne ""} {
    error "the signoff command is in reach at $signoff"
  }

  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)

  # every object the SDC names is in the netlist
  set unmatched {}
  proc note_unmatched {call code result operation} {
    if {$code == 0 && [llength $result] == 0} {
      lappend ::unmatched [lindex $call end]
    }
  }
  set finders {get_cells get_pins get_ports get_clocks get_lib_cells get_nets}
  foreach command $finders {
    trace add execution $command leave note_unmatched
  }
  read_sdc $::env(HANDOFF_SDC)
  foreach command $finders {
    trace remove execution $command leave note_unmatched
  }
  if {[llength $unmatched]} {
    error "[llength $unmatched] names in the SDC match nothing in the netlist, such as [lindex $unmatched 0]"
  }

  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "the SDC leaves [get_name $clock] ideal"
    }
  }

  # parasitics after the SDC's loads
  read_spef $::env(HANDOFF_SPEF)

  report_units
  check_setup -unconstrained_endpoints
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_checks -path_delay max -format full_clock_expanded -digits 4
  report_checks -path_delay min -format full_clock_expanded -digits 4
} message]} {
  puts "session error: $message"
  exit 1
}
