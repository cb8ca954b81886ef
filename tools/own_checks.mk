# simulator of the own checks
# Netlists run in four states from X, without delays, on four threads. The
# scripts fill in {top} and {files} and add their plusargs.
OWN_SIM_RUN = $(SIM_CMD) --threads 4 -nospecify --top {top} -f {files}

# cell models from the kit's typical Liberty, every threshold voltage
# Clock gates get no model this way, so the testbench's ICGx2 model is
# compiled beside them.
OWN_CELL_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*)))

define own_cell_models_recipe
$(if $(OWN_CELL_LIBS),,$(error no typical Liberty in $(ASAP7_LIB_DIR)))
@mkdir -p $(@D)
@$(SYNTH_CMD) models $(addprefix --lib ,$(OWN_CELL_LIBS)) -o $@.new > $@.log 2>&1 \
	|| { cat $@.log; exit 1; }
@mv $@.new $@
endef
