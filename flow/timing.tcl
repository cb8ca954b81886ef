# hold repair keeps 10 ps in hand for the gap between the flow's
# extraction and sign-off's; HOLD_MARGIN sets another margin for a level
# that aims higher
set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}

# hold repair
# A level that names HOLD_CELLS lets the hold repair, and nothing else, use
# those delay cells. One that sets HOLD_MARGIN_SI repairs the scan inputs to
# a margin of their own, with the other class's checks switched off in each
# pass so that each pass sees only its own ends.
proc repair_hold {} {
  global hold_margin
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  if {[info exists ::env(HOLD_MARGIN_SI)]} {
    set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
    set_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $hold_margin
    unset_disable_timing -from CLK -to SI $scan_flops
    set_disable_timing -from CLK -to D $scan_flops
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_SI)
    unset_disable_timing -from CLK -to D $scan_flops
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[info exists ::env(HOLD_CELLS)]} {
    set_dont_use $::env(HOLD_CELLS)
  }
}

# constraints of the flow
# scan_en is left free, so that hold repair also sees the shift paths that
# sign-off times in its own mode. scan_en itself is constant in both of
# sign-off's modes, so its own paths stay untimed.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# worst and total slack of each clock at each corner, setup and hold
proc timing_summary {stage} {
  set lines {}
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach corner {ss ff} {
      foreach clock {vclk hclk} {
        set worst ""
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -sort_by_slack \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $path slack]
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
          set total [expr {$total + $slack}]
          incr count
        }
        if {$worst eq ""} {
          set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1]
          set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        set line [format "%s %s %s %s: WNS %s ps, TNS %.1f ps, %d failing endpoints" $stage $check $corner $clock \
          [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total $count]
        puts $line
        lappend lines $line
      }
    }
  }
  return $lines
}
