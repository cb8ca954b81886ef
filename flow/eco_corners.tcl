set kit_dir $::env(KIT_DIR)
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}

set_thread_count $::env(NUM_CORES)

# the updated kit's views, technology first
set lef_files [list \
  $kit_dir/lef/asap7_tech_1x_201209.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_dir/lef/$lattice_macro.lef]

# setup at the slow corner, hold at the fast one, from the updated libraries
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_${suffix}_nldm_211120 OA_${vt}_${suffix}_nldm_211120 \
                       SIMPLE_${vt}_${suffix}_nldm_211120 INVBUF_${vt}_${suffix}_nldm_220122 SEQ_${vt}_${suffix}_nldm_220123] {
      set files [glob -nocomplain $kit_dir/lib/asap7sc7p5t_$library.lib*]
      if {[llength $files] != 1} {
        error "expected one updated library asap7sc7p5t_$library, found [llength $files]"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $kit_dir/lib/$lattice_macro.lib
}

# the frozen flow's exclusions
# The cells that the update bans are absent from its libraries and LEF.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*
  DFF*_R SDF*_R ICG*_R DHL*_R DLL*_R DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
