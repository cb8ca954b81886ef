# the kit's files that a stage reads
# LAYOUT_KIT_DIR names the updated kit's copy, written by the kit update at build
# time, from which the compact derivative is built. Without it the installed
# platform is read, as for the frozen layout.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(LAYOUT_KIT_DIR)] && $::env(LAYOUT_KIT_DIR) ne ""} {
  set kit_dir $::env(LAYOUT_KIT_DIR)
  set lib_dir $kit_dir/lib
} else {
  set kit_dir $platform_dir
  set lib_dir $platform_dir/lib/NLDM
}
set lef_dir $kit_dir/lef
set setrc_file $kit_dir/setRC.tcl
set rules_file $kit_dir/rcx_patterns.rules

# the lattice macro of the level
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}

set lef_files [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/$lattice_macro.lef]

# one corner's Liberty files, every threshold voltage and the macro last
# A library is found as .lib or .lib.gz, since the installed kit compresses
# most of them and the updated copy none.
proc kit_liberty {corner} {
  global lib_dir lattice_macro
  set suffix [string toupper $corner]
  set names {}
  foreach vt {RVT LVT SLVT} {
    lappend names asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120 asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120 \
      asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120 asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122 \
      asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123
  }
  lappend names $lattice_macro
  set files {}
  foreach name $names {
    set found [glob -nocomplain $lib_dir/$name.lib $lib_dir/$name.lib.gz]
    if {[llength $found] != 1} {
      error "expected one library $name in $lib_dir, found [llength $found]"
    }
    lappend files [lindex $found 0]
  }
  return $files
}

# sub-unit drives stay out, as in synthesis, and sequential cells stay
# LVT, also because the kit update bans every SLVT one
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*
  DFF*_R SDF*_R ICG*_R DHL*_R DLL*_R DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
