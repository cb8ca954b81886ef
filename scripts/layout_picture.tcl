set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}
foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
  read_lef $lef_dir/$lef
}
read_def $::env(LAYOUT_DEF)
set picture [file normalize $::env(PICTURE)]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die xMax] - [$die xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] / 480}]

# instances whose names match HIGHLIGHT (an ECO's new cells) are drawn
# highlighted over the layout
set highlight ""
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(HIGHLIGHT) [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance matches $::env(HIGHLIGHT)"
  }
  puts "highlighted: [llength $names] instances matching $::env(HIGHLIGHT)"
  set highlight "foreach name {$names} { gui::highlight_inst \$name 0 }"
}

# cells, macros, keep-outs and pins, without the supply grid
gui::show "
  $highlight
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls Misc/Instances/Blockages visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Misc/Detailed view} visible true
  gui::fit
  save_image -resolution $resolution $picture
" false
