# The hand-off parasitics are extracted as sign-off extracts them, with
# OpenRCX and the via resistances of setRC. The router's own extraction
# read 4 ps less hold at FF than sign-off on the same layout.
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set kit_dir $::env(KIT_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}
foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
  read_lef $kit_dir/lef/$lef
}
read_def $::env(VIEW_DEF)

# one library gives the units that setRC assumes
set units_library [glob $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib* $kit_dir/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib*]
read_liberty [lindex $units_library 0]
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
