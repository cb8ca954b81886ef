source scripts/own_check.tcl
set check slvt-share

if {[catch {
  set netlist [input_file OWN_NETLIST]
  read_kit_lefs
  read_verilog $netlist
  link_design bejar_cvk

  # standard cells by threshold voltage
  # Fill and decap cells (LEF class SPACER) and tap cells (WELLTAP) hold no
  # logic and are set aside, as are the macros.
  set counts {R 0 L 0 SL 0}
  set aside 0
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr aside
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $vt
  }
  if {[llength $unknown]} {
    error "cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    error "no standard cells in $netlist"
  }

  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  result $check [expr {$share <= 32.0}] [format \
    "SLVT %.1f%% of %d standard cells, limit 32%% (SLVT %d, LVT %d, RVT %d; %d fill, decap and tap cells set aside)" \
    $share $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] $aside]
} message]} {
  result $check 0 "can't run: $message"
}
