# the kit-update ECO on the frozen routed database
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_LOGS = $(ECO_BUILD)/logs
ECO_ENV = RESULTS_DIR=$(ECO_BUILD) KIT_DIR=$(KIT_DIR) KIT_BANNED=$(KIT_BANNED) FROZEN_DB=$(BUILD)/final.odb \
  SDC_FILE=$(SDC_FILE) DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES)

# A make that takes the ECO folder as its BUILD reads none of these rules.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# A stage reruns when the content of its inputs changes, as in the frozen flow.
define eco_stage
$(ECO_BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(ECO_LOGS)
	@{ sha256sum $(2); echo '$(PNR_CMD) $(ECO_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(ECO_BUILD)/,$(3)) &: $(ECO_BUILD)/$(1).sum
	$$(if $$(PNR_CMD),,$$(error PNR_CMD is not set))
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	$(ECO_ENV) $(PNR_CMD) $(4) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtime.txt
endef

ECO_TIMING = flow/eco_corners.tcl flow/timing.tcl $(SDC_FILE) $(KIT_FILES)

$(eval $(call eco_stage,1_swap,flow/eco_swap.tcl flow/corners.tcl $(BUILD)/final.odb $(KIT_CHECK_RESULT) $(KIT_BANNED),\
  1_swap.def,flow/eco_swap.tcl))
$(eval $(call eco_stage,2_kit,flow/eco_load.tcl flow/eco_corners.tcl $(ECO_BUILD)/1_swap.def $(KIT_FILES),\
  2_kit.odb,flow/eco_load.tcl))
$(eval $(call eco_stage,3_repair,flow/eco_repair.tcl $(ECO_TIMING) $(ECO_BUILD)/2_kit.odb,\
  3_repair.odb,flow/eco_repair.tcl))
$(eval $(call eco_stage,final,flow/eco_final.tcl $(ECO_TIMING) $(ECO_BUILD)/3_repair.odb,\
  final.odb final.def final.v final_physical.v final.spef,flow/eco_final.tcl))

# what the new capacitance does to the frozen layout, before any repair
# Both layouts are timed as sign-off times them, in each mode.
ECO_PATHS = $(ECO_BUILD)/paths
ECO_PATH_FILES = $(foreach layout,frozen updated,$(foreach mode,func shift,$(ECO_PATHS)/$(layout)_$(mode).tsv))

# label, kit, mode and layout
define eco_paths
$(ECO_PATHS)/$(1)_$(3).tsv: flow/eco_paths.tcl flow/corners.tcl flow/eco_corners.tcl $(SDC_FILE) $(4) $(if $(filter updated,$(2)),$(KIT_FILES))
	@mkdir -p $$(@D)
	@echo "eco: paths of the $(1) layout, $(3)"
	@PATHS_KIT=$(2) PATHS_DEF=$(4) PATHS_MODE=$(3) PATHS_OUT=$$@ KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC_FILE) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) flow/eco_paths.tcl > $(ECO_PATHS)/$(1)_$(3).log 2>&1 \
	  || { tail -n 30 $(ECO_PATHS)/$(1)_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call eco_paths,frozen,installed,$(mode),$(BUILD)/final.def)))
$(foreach mode,func shift,$(eval $(call eco_paths,updated,updated,$(mode),$(ECO_BUILD)/1_swap.def)))
$(foreach mode,func shift,$(eval $(call eco_paths,eco,updated,$(mode),$(ECO_BUILD)/final.def)))

$(ECO_BUILD)/paths_before_repair.txt: scripts/eco_paths.py $(ECO_PATH_FILES)
	python3 scripts/eco_paths.py $(filter $(ECO_PATHS)/frozen_%,$^) -- $(filter $(ECO_PATHS)/updated_%,$^) > $@.new
	mv $@.new $@

$(ECO_BUILD)/paths_after_repair.txt: scripts/eco_paths.py $(ECO_PATHS)/updated_func.tsv $(ECO_PATHS)/updated_shift.tsv \
  $(ECO_PATHS)/eco_func.tsv $(ECO_PATHS)/eco_shift.tsv
	python3 scripts/eco_paths.py $(filter $(ECO_PATHS)/updated_%,$^) -- $(filter $(ECO_PATHS)/eco_%,$^) > $@.new
	mv $@.new $@

ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds

# The cells' layouts are the same in the updated kit, so the GDS merge reads
# the installed views.
$(ECO_FINAL_GDS).sum: flow/stream.py $(ECO_FINAL_DEF) FORCE
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STREAM_CMD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL_GDS): $(ECO_FINAL_GDS).sum
	@echo "eco: final.gds"
	@start=$$(date +%s); \
	DESIGN_NAME=$(DESIGN) STREAM_DEF=$(ECO_FINAL_DEF) STREAM_GDS=$@ $(STREAM_CMD) flow/stream.py \
	  > $(ECO_LOGS)/final_gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/final_gds.log; exit 1; }; \
	echo "final_gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtime.txt

.PHONY: eco eco-paths
eco-paths: $(ECO_BUILD)/paths_before_repair.txt
eco: $(ECO_BUILD)/paths_before_repair.txt $(ECO_FINAL_GDS) $(ECO_BUILD)/paths_after_repair.txt

# hand-off views of the ECO database, timed with the updated kit
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).spef)
ECO_HANDOFF_FILES := $(ECO_HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).v \
  $(foreach mode,func shift,$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).lib) $(ECO_SPEFS)

$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN)_model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call eco_stage,abstract,flow/abstract.tcl $(ECO_BUILD)/final.odb,\
  handoff/$(DESIGN).lef,flow/abstract.tcl))

$(ECO_HANDOFF)/$(DESIGN)_ss.spef: flow/view_spef.tcl $(ECO_BUILD)/final.def $(KIT_FILES)
	@mkdir -p $(@D) $(ECO_LOGS)
	@echo "eco: hand-off parasitics"
	@VIEW_DEF=$(ECO_BUILD)/final.def VIEW_SPEF=$@ KIT_DIR=$(KIT_DIR) $(OPENROAD) flow/view_spef.tcl \
	  > $(ECO_LOGS)/view_spef.log 2>&1 || { tail -n 30 $(ECO_LOGS)/view_spef.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN)_tt.spef $(ECO_HANDOFF)/$(DESIGN)_ff.spef: $(ECO_HANDOFF)/$(DESIGN)_ss.spef
	cp $< $@

define eco_view_corner
$(ECO_HANDOFF)/view_$(1).sum: flow/eco_views.tcl flow/eco_corners.tcl $(ECO_HANDOFF)/$(DESIGN)_model.sdc \
  $(ECO_BUILD)/final.odb $(ECO_HANDOFF)/$(DESIGN)_$(1).spef $(KIT_FILES) FORCE
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR_CMD) $(ECO_ENV) $(1)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_HANDOFF)/$(DESIGN)_$(1).lib: $(ECO_HANDOFF)/view_$(1).sum
	@echo "eco: view_$(1)"
	@start=$$$$(date +%s); \
	VIEW_CORNER=$(1) $(ECO_ENV) $(PNR_CMD) flow/eco_views.tcl > $(ECO_LOGS)/view_$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/view_$(1).log; exit 1; }; \
	echo "view_$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtime.txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_corner,$(corner))))

# the stand-alone SDC files, written by the hand-off rules from the ECO
# database with the updated kit
ECO_HANDOFF_SETTINGS = BUILD=$(ECO_BUILD) HANDOFF_LIB_DIR=$(KIT_DIR)/lib HANDOFF_LEF_DIR=$(KIT_DIR)/lef VIEW_KIT=$(KIT_DIR) \
  SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco/report.json

$(foreach mode,func shift,$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc) &: $(ECO_SPEFS) $(ECO_BUILD)/final.def $(KIT_FILES) FORCE
	@$(MAKE) --no-print-directory handoff-sdc $(ECO_HANDOFF_SETTINGS)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_FILES)

endif
