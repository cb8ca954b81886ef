# worst paths of a routed layout in one mode, setup at SS and hold at FF
# Analysis needs no dont-use list, which the timer refuses before a design
# is linked.
proc set_dont_use {args} {}

if {$::env(PATHS_KIT) eq "updated"} {
  source flow/eco_corners.tcl
} else {
  source flow/corners.tcl
  set kit_dir $platform_dir
  set lef_files {}
  set lattice_macro fakeram_256x64
  if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
    set lattice_macro $::env(LATTICE_MACRO)
  }
  foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
    lappend lef_files $platform_dir/lef/$lef
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PATHS_DEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
read_sdc $::env(SDC_FILE)

# parasitics with the kit's extraction rules, the cut resistances as set for the flow
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(PATHS_OUT).spef
foreach corner $corners {
  read_spef -corner $corner $::env(PATHS_OUT).spef
}

# a top-level port has no instance in its name
proc pin_master {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  return [get_property [lindex [get_cells -of_objects $pin] 0] ref_name]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
}

set out [open $::env(PATHS_OUT) w]
puts $out [join {mode check corner start start_master start_clock end end_master end_clock slack_ps} \t]
foreach {side check corner} {max setup ss min hold ff} {
  foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [join [list $::env(PATHS_MODE) $check $corner \
      [get_full_name $start] [pin_master $start] [clock_name [get_property $path startpoint_clock]] \
      [get_full_name $end] [pin_master $end] [clock_name [get_property $path endpoint_clock]] \
      [format %.2f [get_property $path slack]]] \t]
  }
}
close $out
