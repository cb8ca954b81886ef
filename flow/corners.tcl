set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(NUM_CORES)

# setup at the slow corner, hold at the fast one; a view of the block is
# written with one corner alone
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*
  DFF*_R SDF*_R ICG*_R DHL*_R DLL*_R DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
