# usage: HRST_DB=final.def HRST_LEFS="..." HRST_LIBS="..." HRST_SPEF=... [SDC_FILE=...] [HRST_DELAY=1250]
#   openroad -no_init -exit -threads 4 scripts/hrst_budget.tcl
proc hrst_paths {label} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports hrst_n] -path_delay $side -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      error "no $check path from hrst_n, $label"
    }
    set worst [get_property [lindex $paths 0] slack]
    set failing {}
    set register_worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        set kind port
      } else {
        set kind "register [get_property [$pin instance] ref_name]"
        if {$register_worst eq ""} {
          set register_worst [format "%.1f ps at %s" $slack [get_full_name $pin]]
        }
      }
      if {$slack < 0.0} {
        lappend failing [format "%s %.1f %s" [get_full_name $pin] $slack $kind]
      }
    }
    puts [format "hrst_n %s, %s: worst %.1f ps, %d endpoints, %d failing, worst register endpoint %s" \
      $check $label $worst [llength $paths] [llength $failing] $register_worst]
    foreach line $failing {
      puts "  failing $line"
    }
    report_checks -from [get_ports hrst_n] -path_delay $side -format full_clock_expanded -digits 1
  }
}

if {[catch {
  set inputs [concat $::env(HRST_LIBS) $::env(HRST_SPEF) $::env(HRST_DB)]
  if {[file extension $::env(HRST_DB)] ne ".odb"} {
    set inputs [concat $inputs $::env(HRST_LEFS)]
  }
  if {[info exists ::env(SDC_FILE)]} {
    set sdc $::env(SDC_FILE)
  } else {
    set sdc constraints/bejar_cvk.sdc
  }
  lappend inputs $sdc
  foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
      error "can't read $file"
    }
  }

  suppress_message STA 1212
  foreach library $::env(HRST_LIBS) {
    read_liberty $library
  }
  if {[file extension $::env(HRST_DB)] eq ".odb"} {
    read_db $::env(HRST_DB)
  } else {
    foreach lef $::env(HRST_LEFS) {
      read_lef $lef
    }
    read_def $::env(HRST_DB)
  }

  # functional constraints on the built tree, as sign-off reads them
  # The SPEF is read again after the SDC because a load set after
  # parasitics is timed wrongly until then.
  read_spef $::env(HRST_SPEF)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  source $sdc
  set hclk_reference [at_mean_arrival hclk]
  if {[lsearch -exact $hclk_reference -reference_pin] < 0} {
    error "hclk has no arrival at its registers, so hrst_n has no reference pin"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $::env(HRST_SPEF)
  puts "hrst_n reference: [get_full_name [lindex $hclk_reference end]]"

  # released budget
  hrst_paths "released budget"

  # The delay is set against the same reference pin as the SDC's, since
  # OpenSTA can't replace a referenced input delay with an unreferenced one.
  if {[info exists ::env(HRST_DELAY)]} {
    set budget $::env(HRST_DELAY)
  } else {
    set budget 1250
  }
  set_input_delay {*}$hclk_reference -max $budget [get_ports hrst_n]
  hrst_paths "$budget ps"
} message]} {
  puts "error: $message"
  exit 1
}
