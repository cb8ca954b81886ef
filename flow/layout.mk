DESIGN ?= bejar_cvk
BUILD ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SDC_FILE ?= constraints/$(DESIGN).sdc
PLACED_DEF ?= $(BUILD)/7_place.def
PLACED_NETLIST ?= $(BUILD)/7_place.v
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)

LAYOUT_LOGS = $(BUILD)/logs
# LAYOUT_KIT names the updated kit's copy that the compact derivative is
# built with; the frozen layout reads the installed platform.
LAYOUT_KIT ?=
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
LEVEL_TARGETS ?= flow/targets.tcl
LAYOUT_ENV = RESULTS_DIR=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FILE) \
  DESIGN_NAME=$(DESIGN) NUM_CORES=$(NUM_CORES) LEVEL_TARGETS=$(LEVEL_TARGETS)$(if $(LAYOUT_KIT), LAYOUT_KIT_DIR=$(LAYOUT_KIT))$(if $(HOLD_MARGIN), HOLD_MARGIN=$(HOLD_MARGIN))$(if $(SPEED_GRADE), SPEED_GRADE=$(SPEED_GRADE))$(if $(HRST_BUDGET), HRST_BUDGET=$(HRST_BUDGET))$(if $(HOLD_ECO_AIM), HOLD_ECO_AIM=$(HOLD_ECO_AIM))$(if $(HOLD_ECO_CELL), HOLD_ECO_CELL=$(HOLD_ECO_CELL))\
  $(if $(SCAN_CHAINS), SCAN_CHAINS=$(SCAN_CHAINS))$(if $(SCAN_WINDOW), SCAN_WINDOW=$(SCAN_WINDOW))$(if $(SCAN_MAP), SCAN_MAP=$(SCAN_MAP))\
  $(if $(HOLD_CELLS), HOLD_CELLS="$(HOLD_CELLS)")$(if $(HOLD_MARGIN_SI), HOLD_MARGIN_SI=$(HOLD_MARGIN_SI))$(if $(SEED_BUILD), SEED_BUILD=$(SEED_BUILD))$(if $(CLOCK_TRUNK_SLVT), CLOCK_TRUNK_SLVT=$(CLOCK_TRUNK_SLVT))$(if $(filter-out fakeram_256x64,$(LATTICE_MACRO)), LATTICE_MACRO=$(LATTICE_MACRO))$(if $(MACRO_STRAP_PITCH), MACRO_STRAP_PITCH=$(MACRO_STRAP_PITCH))$(if $(HOLD_ECO_REMOVE), HOLD_ECO_REMOVE=$(HOLD_ECO_REMOVE))$(if $(HOLD_ECO_PORT_AIM), HOLD_ECO_PORT_AIM=$(HOLD_ECO_PORT_AIM))
LAYOUT_KIT_FILES := $(if $(LAYOUT_KIT),$(KIT_FILES))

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

LAYOUT_COMMON = flow/platform.tcl flow/libraries.tcl $(LAYOUT_KIT_FILES)

# A reset path ECO revision (REVISION_START set) builds its final database
# from the routed start database by the stages of flow/feco.mk instead, and
# a metal-only revision (METAL_ECO_START set) by those of flow/metal_eco.mk.
ifeq ($(REVISION_START)$(METAL_ECO_START),)
$(eval $(call layout_stage,2_floorplan,$(FLOORPLAN_SCRIPT) flow/floorplan_common.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST) $(SDC_FILE),\
  2_floorplan.odb 2_floorplan.def,$(FLOORPLAN_SCRIPT)))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/2_floorplan.odb,\
  3_pdn.odb,flow/pdn.tcl))
$(eval $(call layout_stage,4_scan_swap,flow/scan_swap.tcl $(LAYOUT_COMMON) $(BUILD)/3_pdn.odb,\
  4_scan_swap.odb,flow/scan_swap.tcl))
# a base with spare cells (GLOBAL_PLACE_SCRIPT set) places them in the same
# stage, after global placement; its scripts are added to the stage's inputs
# a level that names SEED_BUILD starts from that level's global placement
ifneq ($(SEED_BUILD),)
$(eval $(call layout_stage,5_seed,flow/seed_dump.tcl $(SEED_BUILD)/5_global_place.odb,5_seed.tsv,flow/seed_dump.tcl))
endif
GLOBAL_PLACE_SCRIPT ?= flow/global_place.tcl
GLOBAL_PLACE_EXTRA ?=
$(eval $(call layout_stage,5_global_place,flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FILE) $(BUILD)/4_scan_swap.odb$(if $(GLOBAL_PLACE_EXTRA), $(GLOBAL_PLACE_EXTRA)),\
  5_global_place.odb,$(GLOBAL_PLACE_SCRIPT)))
# a level with a chain table of its own (SCAN_CHAINS) stitches by it
SCAN_STITCH_SCRIPT ?= flow/scan_stitch.tcl
$(eval $(call layout_stage,6_scan_stitch,$(SCAN_STITCH_SCRIPT) $(LAYOUT_COMMON) $(BUILD)/5_global_place.odb$(if $(SCAN_CHAINS), $(SCAN_CHAINS)),\
  6_scan_stitch.odb,$(SCAN_STITCH_SCRIPT)))
$(eval $(call layout_stage,7_place,flow/detail_place.tcl $(LAYOUT_COMMON) $(LEVEL_TARGETS) $(SDC_FILE) $(BUILD)/6_scan_stitch.odb,\
  7_place.odb 7_place.def 7_place.v,flow/detail_place.tcl))

endif

.PHONY: floorplan pdn scan_swap global_place scan_stitch place layout-check layout-check-bad layout-check-supplies-bad layout-check-chains-bad layout-check-other layout-picture layout-picture-final judge-picture FORCE
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place.odb
FORCE:

# layout check
LAYOUT_CHECK = FLOORPLAN_DEF=$(BUILD)/2_floorplan.def LEVEL_TARGETS=$(LEVEL_TARGETS)$(if $(SCAN_CHAINS), SCAN_CHAINS=$(SCAN_CHAINS)) $(OPENROAD) scripts/check_layout.tcl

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

# for a level with two macros a bank, the check must fail on a placed DEF
# without the VDD straps over the pin channel of bank 2
layout-check-supplies-bad: $(BUILD)/7_place.def $(BUILD)/2_floorplan.def
	@mkdir -p $(BUILD)/check
	tclsh tests/cases/unsupplied_channel_def.tcl $(LEVEL_TARGETS) $(BUILD)/7_place.def $(BUILD)/check/unsupplied_place.def
	@if PLACED_DEF=$(BUILD)/check/unsupplied_place.def $(LAYOUT_CHECK) > $(BUILD)/check/unsupplied_place.log 2>&1; then \
	  cat $(BUILD)/check/unsupplied_place.log; echo "layout check passed a channel without VDD"; exit 1; fi
	@grep '^FAIL' $(BUILD)/check/unsupplied_place.log
	@grep -q '^FAIL channel supplies: bank 2 rows [^(]* VDD none .*without VDD' $(BUILD)/check/unsupplied_place.log
	@echo "layout check failed the channel without VDD as it should"

# the level's placed layout judged by the other chain table, the released
# one for a level with a table of its own and C0's for the others, must fail
# on the chains' clocks and lengths
layout-check-chains-bad: $(BUILD)/7_place.def $(BUILD)/2_floorplan.def
	@mkdir -p $(BUILD)/check
	@if PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(BUILD)/2_floorplan.def LEVEL_TARGETS=$(LEVEL_TARGETS) \
	  SCAN_CHAINS=$(if $(SCAN_CHAINS),flow/chains.tcl,flow/chains_c0.tcl) $(OPENROAD) scripts/check_layout.tcl \
	  > $(BUILD)/check/other_chains.log 2>&1; then \
	  cat $(BUILD)/check/other_chains.log; echo "layout check passed the chains by the other table"; exit 1; fi
	@grep -E '^FAIL (scan chains|chain lengths)' $(BUILD)/check/other_chains.log
	@grep -q '^FAIL scan chains: chain 6 holds' $(BUILD)/check/other_chains.log
	@grep -q '^FAIL chain lengths' $(BUILD)/check/other_chains.log
	@echo "layout check failed the chains by the other table as it should"

# the check with this level's targets on the other level's placed layout
# must fail on the macro orientation and the floorplan utilization
layout-check-other:
	$(if $(OTHER_BUILD),,$(error this level has no other level to judge))
	@mkdir -p $(BUILD)/check
	@if FLOORPLAN_DEF=$(OTHER_BUILD)/2_floorplan.def PLACED_DEF=$(OTHER_BUILD)/7_place.def LEVEL_TARGETS=$(LEVEL_TARGETS) \
	  $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/check/other_level.log 2>&1; then \
	  cat $(BUILD)/check/other_level.log; echo "layout check passed the other level's layout"; exit 1; fi
	@grep -E '^(targets|FAIL)' $(BUILD)/check/other_level.log
	@grep -q '^FAIL macro orientation' $(BUILD)/check/other_level.log
	@grep -q '^FAIL floorplan utilization' $(BUILD)/check/other_level.log
	@echo "layout check with the targets of $(LEVEL_TARGETS) failed $(OTHER_BUILD) as it should"

layout-picture: $(BUILD)/7_place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/7_place.def PICTURE=doc/images/placement.png \
	  $(OPENROAD) scripts/layout_picture.tcl

FINAL_PICTURE ?= doc/images/layout.png
layout-picture-final: $(FINAL_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(FINAL_PICTURE) HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	  $(OPENROAD) scripts/layout_picture.tcl

# the congestion map of the placement judgement, for the run record
JUDGE_PICTURE ?= doc/images/congestion.png
judge-picture: $(BUILD)/judge/summary.txt
	cp $(BUILD)/judge/congestion.png $(JUDGE_PICTURE)

# clock tree, routing and the final files
LAYOUT_TIMING = flow/corners.tcl flow/libraries.tcl flow/timing.tcl $(SDC_FILE) $(LAYOUT_KIT_FILES)

ifneq ($(METAL_ECO_START),)
include flow/metal_eco.mk
else ifeq ($(REVISION_START),)
# a level that sets SCAN_WINDOW orders its chains again after the tree
CTS_EXTRA := $(if $(SCAN_WINDOW), flow/scan_reorder.tcl scripts/chain_order.py $(SCAN_CHAINS))
$(eval $(call layout_stage,8_cts,flow/cts.tcl $(LAYOUT_TIMING) $(BUILD)/7_place.odb$(CTS_EXTRA),\
  8_cts.odb,flow/cts.tcl))
$(eval $(call layout_stage,9_route,flow/route.tcl $(LAYOUT_TIMING) $(BUILD)/8_cts.odb,\
  9_route.odb,flow/route.tcl))
# a level that sets HOLD_ECO_AIM buffers the ends still short of it on the
# detailed routes, as an ECO stage between routing and the final files
ifneq ($(HOLD_ECO_AIM),)
$(eval $(call layout_stage,9_hold,flow/hold_eco.tcl $(LAYOUT_TIMING) $(BUILD)/9_route.odb,\
  9_hold.odb,flow/hold_eco.tcl))
ROUTED_ODB := $(BUILD)/9_hold.odb
else
ROUTED_ODB := $(BUILD)/9_route.odb
endif
$(eval $(call layout_stage,final,flow/final.tcl $(LAYOUT_TIMING) $(ROUTED_ODB),\
  final.odb final.def final.v final_physical.v final.spef,flow/final.tcl))

else
include flow/feco.mk
endif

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
VIEW_KIT ?= $(LAYOUT_KIT)
$(HANDOFF)/$(DESIGN)_ss.spef: flow/view_spef.tcl $(BUILD)/final.def $(LAYOUT_KIT_FILES)
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "layout: hand-off parasitics"
	@VIEW_DEF=$(BUILD)/final.def VIEW_SPEF=$@ KIT_DIR=$(VIEW_KIT) $(OPENROAD) flow/view_spef.tcl \
	  > $(LAYOUT_LOGS)/view_spef.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/view_spef.log; exit 1; }

$(HANDOFF)/$(DESIGN)_tt.spef $(HANDOFF)/$(DESIGN)_ff.spef: $(HANDOFF)/$(DESIGN)_ss.spef
	cp $< $@

define view_corner
$(HANDOFF)/view_$(1).sum: flow/views.tcl flow/corners.tcl flow/libraries.tcl $(HANDOFF)/$(DESIGN)_model.sdc $(BUILD)/final.odb \
  $(HANDOFF)/$(DESIGN)_$(1).spef $(LAYOUT_KIT_FILES) FORCE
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

# a floorplan's judgement at placement: global-route overflow, the
# congestion map away from the macros, and placed timing at SS and FF
JUDGE := $(BUILD)/judge
.PHONY: place-judge
place-judge: $(JUDGE)/summary.txt
	@cat $<

$(JUDGE)/summary.txt: flow/place_judge.tcl scripts/congestion_picture.tcl scripts/congestion_summary.py scripts/endpoint_table.py \
  $(LAYOUT_TIMING) $(BUILD)/7_place.odb $(BUILD)/7_place.def
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR_CMD) flow/place_judge.tcl > $(JUDGE)/judge.log 2>&1 || { tail -n 30 $(JUDGE)/judge.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/7_place.def PICTURE=$(JUDGE)/congestion.png \
	  CONGESTION_MAP=$(JUDGE)/congestion.csv $(OPENROAD) scripts/congestion_picture.tcl > $(JUDGE)/picture.log 2>&1 \
	  || { tail -n 30 $(JUDGE)/picture.log; exit 1; }
	{ grep -E '^(floorplan|outline|bank)' $(BUILD)/logs/2_floorplan.log; \
	  grep -E '^(timing|cells|utilization)' $(BUILD)/logs/7_place.log; \
	  grep -E '^Total ' $(JUDGE)/judge.log | head -n 1 | sed 's/^/global route usage and overflow (H\/V\/total): /'; \
	  grep -E '^judge (setup ss|hold ff)' $(JUDGE)/judge.log; \
	  python3 scripts/congestion_summary.py $(JUDGE)/congestion.csv $(BUILD)/7_place.def; } > $@.new
	python3 scripts/endpoint_table.py $(JUDGE)/endpoints_ss.tsv > $(JUDGE)/endpoints.rst
	mv $@.new $@

# hand-off views under the level's own cell name
# A level whose views carry another name than the design gets renamed
# copies of every view, the GDS among them; the own checks renamed-gds and
# handoff-timing judge these copies.
HANDOFF_NAME ?= $(DESIGN)
ifneq ($(HANDOFF_NAME),$(DESIGN))
VIEWS := $(BUILD)/views
RENAMED_TEXT_VIEWS := $(VIEWS)/$(HANDOFF_NAME).lef $(VIEWS)/$(HANDOFF_NAME).v \
  $(foreach mode,func shift,$(VIEWS)/$(HANDOFF_NAME)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(HANDOFF_NAME)_$(corner).lib $(VIEWS)/$(HANDOFF_NAME)_$(corner).spef)
RENAMED_GDS := $(VIEWS)/$(HANDOFF_NAME).gds
RENAMED_VIEWS := $(RENAMED_TEXT_VIEWS) $(RENAMED_GDS)

$(RENAMED_TEXT_VIEWS) &: scripts/rename_views.py $(HANDOFF_FILES)
	python3 scripts/rename_views.py $(DESIGN) $(HANDOFF_NAME) $(HANDOFF) $(VIEWS)

$(RENAMED_GDS): scripts/rename_gds.py $(FINAL_GDS)
	@mkdir -p $(@D)
	RENAME_FROM=$(DESIGN) RENAME_TO=$(HANDOFF_NAME) RENAME_IN=$(FINAL_GDS) RENAME_OUT=$@ \
	  $(STREAM_CMD) scripts/rename_gds.py

handoff: $(RENAMED_VIEWS)
endif

# worst setup and hold of the routed layout by path class, the lattice's
# two halves apart, timed as sign-off times them
ROUTED_PATHS := $(BUILD)/paths
.PHONY: routed-paths
routed-paths: $(ROUTED_PATHS)/classes.txt
	@cat $<

$(ROUTED_PATHS)/func.tsv: flow/eco_paths.tcl flow/corners.tcl flow/eco_corners.tcl $(SDC_FILE) $(FINAL_DEF) $(LAYOUT_KIT_FILES)
	@mkdir -p $(@D)
	PATHS_KIT=$(if $(LAYOUT_KIT),updated,installed) PATHS_DEF=$(FINAL_DEF) PATHS_MODE=func PATHS_OUT=$@ \
	  KIT_DIR=$(LAYOUT_KIT) SDC_FILE=$(SDC_FILE) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) flow/eco_paths.tcl > $(ROUTED_PATHS)/func.log 2>&1 || { tail -n 30 $(ROUTED_PATHS)/func.log; rm -f $@; exit 1; }

$(ROUTED_PATHS)/classes.txt: scripts/path_classes.py $(ROUTED_PATHS)/func.tsv
	python3 scripts/path_classes.py $(ROUTED_PATHS)/func.tsv > $@.new
	mv $@.new $@
