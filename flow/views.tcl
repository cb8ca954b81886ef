set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set views $results/handoff
read_db $results/final.odb

# the view's SDC has no driving cells, which write_timing_model would
# otherwise count into every arc of the ports
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN_NAME)_model.sdc
source $setrc_file
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics, extracted for the hand-off as sign-off extracts them
read_spef -corner $corner $views/$::env(DESIGN_NAME)_$corner.spef

# timing view
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
