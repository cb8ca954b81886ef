# the functional ECO on a routed start database (plan, sections "Reset path
# ECO (release 1.3)" and "Handshake mends (release 1.8)"), one database a
# stage, shared by the revisions eco2, compact_eco and lp_c0
# REVISION_START names the start level's folder, whose final database the
# stages begin from; the patched netlist is this level's synthesis.
FECO_START_DB := $(REVISION_START)/final.odb
FECO_LOGS = $(BUILD)/logs
FECO_ENV = RESULTS_DIR=$(BUILD) KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC_FILE) DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES) \
  FECO_START_DB=$(FECO_START_DB) HRST_BUDGET=$(HRST_BUDGET)$(if $(FECO_HOLD_AIM), FECO_HOLD_AIM=$(FECO_HOLD_AIM))
FECO_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/*_SS_*.lib)) $(KIT_DIR)/lib/$(LATTICE_MACRO).lib
FECO_POINTS ?= eco/handshakes.points

# a stage reruns when the content of its inputs changes
define feco_stage
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(FECO_LOGS)
	@{ sha256sum $(2); echo '$(3) $(FECO_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(BUILD)/,$(4)) &: $(BUILD)/$(1).sum
	@echo "reset path ECO: $(1)"
	@start=$$$$(date +%s); \
	$(FECO_ENV) $(3) > $(FECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FECO_LOGS)/runtime.txt
endef

# the start database's connectivity, and the cone copy against the patched netlist
$(eval $(call feco_stage,0_start,flow/feco_dump.tcl $(FECO_START_DB),\
  DUMP_DB=$(FECO_START_DB) DUMP_OUT=$(BUILD)/0_start.tsv $(PNR_CMD) flow/feco_dump.tcl,0_start.tsv))
$(eval $(call feco_stage,1_cones,scripts/feco_cones.py $(FECO_POINTS) $(BUILD)/0_start.tsv $(SYNTH_NETLIST) $(FECO_LIBERTY),\
  python3 scripts/feco_cones.py copy --start $(BUILD)/0_start.tsv --patched $(SYNTH_NETLIST) --liberty $(FECO_LIBERTY) \
  --expected $(FECO_POINTS) --edits $(BUILD)/1_cones.tsv --report $(BUILD)/1_cones.txt --work $(BUILD)/cones,1_cones.tsv 1_cones.txt))

# the edits, the removal of gates that drive nothing, legal places for the new gates
$(eval $(call feco_stage,2_edit,flow/feco_edit.tcl flow/eco_corners.tcl $(FECO_START_DB) $(BUILD)/1_cones.tsv $(KIT_FILES),\
  $(PNR_CMD) flow/feco_edit.tcl,2_edit.odb 2_edit_nets.txt))

# the edited database against the patched netlist, every point proved equal
$(eval $(call feco_stage,2_verify,flow/feco_dump.tcl scripts/feco_cones.py $(BUILD)/2_edit.odb $(SYNTH_NETLIST) $(FECO_LIBERTY),\
  DUMP_DB=$(BUILD)/2_edit.odb DUMP_OUT=$(BUILD)/2_edit.tsv $(PNR_CMD) flow/feco_dump.tcl \
  && python3 scripts/feco_cones.py verify --start $(BUILD)/2_edit.tsv --patched $(SYNTH_NETLIST) --liberty $(FECO_LIBERTY) \
  --report $(BUILD)/2_verify.txt --work $(BUILD)/verify,2_verify.txt))

# repair, incremental route, antennas and fill; the final files as the kit ECO writes them
$(eval $(call feco_stage,3_repair,flow/feco_repair.tcl flow/eco_corners.tcl flow/timing.tcl $(SDC_FILE) $(BUILD)/2_edit.odb \
  $(BUILD)/2_edit_nets.txt $(BUILD)/2_verify.txt $(KIT_FILES),$(PNR_CMD) flow/feco_repair.tcl,3_repair.odb))
$(eval $(call feco_stage,final,flow/eco_final.tcl flow/eco_corners.tcl flow/timing.tcl $(SDC_FILE) $(BUILD)/3_repair.odb $(KIT_FILES),\
  $(PNR_CMD) flow/eco_final.tcl,final.odb final.def final.v final_physical.v final.spef))

.PHONY: feco-cones feco-edit feco-repair
feco-cones: $(BUILD)/1_cones.tsv
	@cat $(BUILD)/1_cones.txt
feco-edit: $(BUILD)/2_verify.txt
feco-repair: $(BUILD)/3_repair.odb

# the hrst_n paths at the AHB budget of 1.25 ns, on the start database and on
# the revision, timed at SS with the sign-off extraction of the final DEF
FECO_HRST_LIBS = $(FECO_LIBERTY)
FECO_HRST = HRST_LEFS="$(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(LATTICE_MACRO).lef)" \
  HRST_LIBS="$(FECO_HRST_LIBS)" SDC_FILE=$(SDC_FILE) HRST_DELAY=1250 env -u HRST_BUDGET $(OPENROAD) scripts/hrst_budget.tcl
.PHONY: feco-hrst
feco-hrst: $(BUILD)/final.def $(BUILD)/final.spef
	@mkdir -p $(BUILD)/hrst
	HRST_DB=$(REVISION_START)/final.def HRST_SPEF=$(REVISION_START)/final.spef $(FECO_HRST) > $(BUILD)/hrst/start.log 2>&1 \
	  || { tail -n 20 $(BUILD)/hrst/start.log; exit 1; }
	HRST_DB=$(BUILD)/final.def HRST_SPEF=$(BUILD)/final.spef $(FECO_HRST) > $(BUILD)/hrst/revision.log 2>&1 \
	  || { tail -n 20 $(BUILD)/hrst/revision.log; exit 1; }
	@grep -h '^hrst_n' $(BUILD)/hrst/start.log | sed 's/^/start: /'
	@grep -h '^hrst_n' $(BUILD)/hrst/revision.log | sed 's/^/revision: /'
