DESIGN ?= bejar_cvk
BUILD ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SDC_FILE ?= constraints/$(DESIGN).sdc
PLACED_DEF ?= $(BUILD)/7_place.def
PLACED_NETLIST ?= $(BUILD)/7_place.v
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)

LAYOUT_LOGS = $(BUILD)/logs
LAYOUT_ENV = RESULTS_DIR=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FILE) \
  DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES)

# a stage reruns when the content of its inputs changes. Its .sum file
# holds a hash of them and is rewritten only when that hash differs, so
# make sees a new date on it just then.
define layout_stage
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(LAYOUT_LOGS)
	@{ sha256sum $(2); echo '$(PNR_CMD) $(LAYOUT_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(BUILD)/,$(3)) &: $(BUILD)/$(1).sum
	$$(if $$(PNR_CMD),,$$(error PNR_CMD is not set))
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $(PNR_CMD) $(4) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/runtime.txt
endef

LAYOUT_COMMON = flow/platform.tcl

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST) $(SDC_FILE),\
  2_floorplan.odb 2_floorplan.def,flow/floorplan.tcl))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/2_floorplan.odb,\
  3_pdn.odb,flow/pdn.tcl))
$(eval $(call layout_stage,4_scan_swap,flow/scan_swap.tcl $(LAYOUT_COMMON) $(BUILD)/3_pdn.odb,\
  4_scan_swap.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,5_global_place,flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FILE) $(BUILD)/4_scan_swap.odb,\
  5_global_place.odb,flow/global_place.tcl))
$(eval $(call layout_stage,6_scan_stitch,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(BUILD)/5_global_place.odb,\
  6_scan_stitch.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,7_place,flow/detail_place.tcl $(LAYOUT_COMMON) $(SDC_FILE) $(BUILD)/6_scan_stitch.odb,\
  7_place.odb 7_place.def 7_place.v,flow/detail_place.tcl))

.PHONY: floorplan pdn scan_swap global_place scan_stitch place layout-check layout-check-bad layout-picture FORCE
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place.odb
FORCE:

# layout check
LAYOUT_CHECK = FLOORPLAN_DEF=$(BUILD)/2_floorplan.def $(OPENROAD) scripts/check_layout.tcl

layout-check: $(BUILD)/7_place.def $(BUILD)/2_floorplan.def
	PLACED_DEF=$(PLACED_DEF) $(LAYOUT_CHECK)

# the check must fail on a placed DEF with a turned macro and a pin on
# the wrong edge, and name both rules
layout-check-bad: $(BUILD)/7_place.def $(BUILD)/2_floorplan.def
	@mkdir -p $(BUILD)/check
	tclsh tests/cases/bad_placed_def.tcl $(BUILD)/7_place.def $(BUILD)/check/bad_place.def
	@if PLACED_DEF=$(BUILD)/check/bad_place.def $(LAYOUT_CHECK) > $(BUILD)/check/bad_place.log 2>&1; then \
	  cat $(BUILD)/check/bad_place.log; echo "layout check passed a bad layout"; exit 1; fi
	@grep '^FAIL' $(BUILD)/check/bad_place.log
	@grep -q '^FAIL macro orientation' $(BUILD)/check/bad_place.log
	@grep -q '^FAIL pin sides' $(BUILD)/check/bad_place.log
	@echo "layout check failed the bad layout as it should"

layout-picture: $(BUILD)/7_place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/7_place.def PICTURE=doc/images/placement.png \
	  $(OPENROAD) scripts/layout_picture.tcl

layout-picture-final: $(FINAL_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=doc/images/layout.png \
	  $(OPENROAD) scripts/layout_picture.tcl

# clock tree, routing and the final files
LAYOUT_TIMING = flow/corners.tcl flow/timing.tcl $(SDC_FILE)

$(eval $(call layout_stage,8_cts,flow/cts.tcl $(LAYOUT_TIMING) $(BUILD)/7_place.odb,\
  8_cts.odb,flow/cts.tcl))
$(eval $(call layout_stage,9_route,flow/route.tcl $(LAYOUT_TIMING) $(BUILD)/8_cts.odb,\
  9_route.odb,flow/route.tcl))
$(eval $(call layout_stage,final,flow/final.tcl $(LAYOUT_TIMING) $(BUILD)/9_route.odb,\
  final.odb final.def final.v final_physical.v final.spef,flow/final.tcl))

FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
STREAM_CMD ?= klayout -zz -r

# the GDS merges the DEF with the cells' GDS of the kit
$(FINAL_GDS).sum: flow/stream.py $(FINAL_DEF) FORCE
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STREAM_CMD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_GDS): $(FINAL_GDS).sum
	@echo "layout: final.gds"
	@start=$$(date +%s); \
	DESIGN_NAME=$(DESIGN) STREAM_DEF=$(FINAL_DEF) STREAM_GDS=$@ $(STREAM_CMD) flow/stream.py \
	  > $(LAYOUT_LOGS)/final_gds.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/final_gds.log; exit 1; }; \
	echo "final_gds: $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/runtime.txt

# hand-off views
# Each corner's timing view comes from a session that loads that corner
# alone, since a second corner's libraries leak into the arcs.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call layout_stage,abstract,flow/abstract.tcl $(BUILD)/final.odb,\
  handoff/$(DESIGN).lef,flow/abstract.tcl))

# parasitics
# The kit has one set of extraction rules, so the three corners' SPEF files
# are the same. VIEW_KIT names an updated kit copy, else the kit's own
# files are read.
VIEW_KIT ?=
$(HANDOFF)/$(DESIGN)_ss.spef: flow/view_spef.tcl $(BUILD)/final.def
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "layout: hand-off parasitics"
	@VIEW_DEF=$(BUILD)/final.def VIEW_SPEF=$@ KIT_DIR=$(VIEW_KIT) $(OPENROAD) flow/view_spef.tcl \
	  > $(LAYOUT_LOGS)/view_spef.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/view_spef.log; exit 1; }

$(HANDOFF)/$(DESIGN)_tt.spef $(HANDOFF)/$(DESIGN)_ff.spef: $(HANDOFF)/$(DESIGN)_ss.spef
	cp $< $@

define view_corner
$(HANDOFF)/view_$(1).sum: flow/views.tcl flow/corners.tcl $(HANDOFF)/$(DESIGN)_model.sdc $(BUILD)/final.odb \
  $(HANDOFF)/$(DESIGN)_$(1).spef FORCE
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR_CMD) $(LAYOUT_ENV) $(1)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(DESIGN)_$(1).lib: $(HANDOFF)/view_$(1).sum
	@echo "layout: view_$(1)"
	@start=$$$$(date +%s); \
	VIEW_CORNER=$(1) $(LAYOUT_ENV) $(PNR_CMD) flow/views.tcl > $(LAYOUT_LOGS)/view_$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/view_$(1).log; exit 1; }; \
	echo "view_$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/runtime.txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

.PHONY: cts route final handoff
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
final: $(FINAL_GDS)
handoff: $(HANDOFF_FILES)
