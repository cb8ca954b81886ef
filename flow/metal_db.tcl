# the spliced DEF read into a database for the final stage
set kit_dir $::env(KIT_DIR)
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}
foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef $lattice_macro.lef" {
  read_lef $kit_dir/lef/$lef
}
read_def $::env(METAL_DB_DEF)
write_db $::env(METAL_DB_OUT)
