source scripts/own_check.tcl
set check derate

if {[catch {
  set netlist [input_file OWN_NETLIST]
  set sdc [input_file OWN_SDC]

  # both lattice macros' views are read, as a level that kept the other
  # macro's library would read them, so that a derate of the wrong macro
  # still matches a library cell
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 \
                       INVBUF_${vt}_SS_nldm_220122 SEQ_${vt}_SS_nldm_220123] {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_$library.lib*]
      if {[llength $files] != 1} {
        error "expected one library asap7sc7p5t_$library in $lib_dir, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro [setting OWN_MACROS] {
    read_liberty $lib_dir/$macro.lib
  }
  read_kit_lefs
  read_verilog $netlist
  link_design bejar_cvk

  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr instances [[$inst getMaster] getName]
  }

  # every derate on objects is kept with what it matched
  set derates {}
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {
    set positional {}
    foreach arg $args {
      if {![string match -* $arg]} {
        lappend positional $arg
      }
    }
    if {[llength $positional] > 1} {
      set objects [lindex $positional end]
      set names {}
      foreach object $objects {
        set type unknown
        regexp {_p_(\w+)$} $object -> type
        lappend names [list $type [get_name $object]]
      }
      lappend ::derates [list $args $names]
    }
    uplevel 1 [list sdc_set_timing_derate {*}$args]
  }
  set SIGNOFF_MODE func
  set ::clock_tree_built 1
  if {[info exists ::env(DERATE_MACRO)]} {
    set LATTICE_MACRO $::env(DERATE_MACRO)
  }
  source $sdc

  set misses {}
  set matched 0
  foreach derate $derates {
    lassign $derate arguments names
    if {![llength $names]} {
      lappend misses "set_timing_derate [lrange $arguments 0 end-1] matches no object"
    }
    foreach name $names {
      lassign $name type cell
      if {$type eq "LibertyCell"} {
        set count [expr {[dict exists $instances $cell] ? [dict get $instances $cell] : 0}]
        puts "derate: [lrange $arguments 0 end-1] on library cell $cell, $count instances"
        if {$count == 0} {
          lappend misses "derate on $cell matches no instance"
        } else {
          incr matched $count
        }
      } else {
        lappend misses "derate on $type $cell, not a library cell"
      }
    }
  }
  if {![llength $derates]} {
    lappend misses "no derate on objects in $sdc"
  }
  foreach miss $misses {
    puts "miss: $miss"
  }
  result $check [expr {![llength $misses]}] [format "%d derates on objects, %d instance matches, %d misses%s" \
    [llength $derates] $matched [llength $misses] [expr {[llength $misses] ? ": [lindex $misses 0]" : ""}]]
} message]} {
  result $check 0 "can't run: $message"
}
