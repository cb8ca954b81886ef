# a picture of a placed layout with its global-routing congestion map
# The placed DEF is routed globally in this session, with the flow's layers
# and adjustment, and the map is drawn over the cells and written out.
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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
set picture [file normalize $::env(PICTURE)]
set map [file normalize $::env(CONGESTION_MAP)]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die xMax] - [$die xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] / 480}]

gui::show "
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $map
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/StdCells/* visible true
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls Misc/Instances/Blockages visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::fit
  save_image -resolution $resolution $picture
" false
