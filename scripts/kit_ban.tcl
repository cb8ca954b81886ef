source scripts/own_check.tcl
set check kit-ban

if {[catch {
  set netlist [input_file OWN_NETLIST]

  # every cell of the kit's SLVT sequential library
  set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_*.lib]
  if {[llength $libraries] != 1} {
    error "expected one SLVT sequential library, found [llength $libraries]"
  }
  set sequential {}
  foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} [read_text [lindex $libraries 0]]] {
    dict set sequential $cell 1
  }
  if {[dict size $sequential] == 0} {
    error "no cells in [lindex $libraries 0]"
  }

  read_kit_lefs
  read_verilog $netlist
  link_design bejar_cvk

  # AND-OR-INVERT and OR-AND-INVERT cells, including the kit's mixed forms
  # such as A2O1A1I, are banned at sub-unit drive (xp) with six inputs or more.
  set banned_logic {}
  set banned_sequential {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $sequential $name]} {
      lappend banned_sequential "[$inst getName] ($name)"
      continue
    }
    if {![regexp {^(AOI|OAI|[AO][0-9][AO0-9]*I)[0-9]*xp[0-9]+_ASAP7_75t_(R|L|SL)$} $name]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 6} {
      lappend banned_logic "[$inst getName] ($name)"
    }
  }

  set banned [concat $banned_logic $banned_sequential]
  foreach instance [lrange $banned 0 9] {
    puts "banned: $instance"
  }
  result $check [expr {[llength $banned] == 0}] [format \
    "%d instances banned by the kit update (%d sub-unit-drive AOI and OAI of six or more inputs, %d SLVT sequential)" \
    [llength $banned] [llength $banned_logic] [llength $banned_sequential]]
} message]} {
  result $check 0 "can't run: $message"
}
