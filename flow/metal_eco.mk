# the metal-only ECO on the routed base (plan, section "Metal-only revision
# (release 1.5)"), one database or DEF a stage
# METAL_ECO_START names the base's folder, whose final database the stages
# begin from; this level's synthesis, of the revision's RTL, serves
# equivalence only.
METAL_ECO_START_DB := $(METAL_ECO_START)/final.odb
METAL_LOGS = $(BUILD)/logs
METAL_ENV = RESULTS_DIR=$(BUILD) KIT_DIR=$(KIT_DIR) LAYOUT_KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC_FILE) DESIGN_NAME=$(DESIGN) \
  NUM_CORES=$(NUM_CORES) LEVEL_TARGETS=$(LEVEL_TARGETS) HRST_BUDGET=$(HRST_BUDGET) HOLD_MARGIN=$(HOLD_MARGIN) \
  METAL_ECO_START_DB=$(METAL_ECO_START_DB)

# a stage reruns when the content of its inputs changes
define metal_stage
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(METAL_LOGS)
	@{ sha256sum $(2); echo '$(3) $(METAL_ENV)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(BUILD)/,$(4)) &: $(BUILD)/$(1).sum
	@echo "metal-only ECO: $(1)"
	@start=$$$$(date +%s); \
	$(METAL_ENV) $(3) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -n 30 $(METAL_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(METAL_LOGS)/runtime.txt
endef

# the change mapped onto free spares, the changed nets' wires taken off
$(eval $(call metal_stage,1_map,flow/metal_map.tcl flow/platform.tcl flow/libraries.tcl $(METAL_ECO_START_DB) $(KIT_FILES),\
  $(PNR_CMD) flow/metal_map.tcl,1_map.odb 1_map.def 1_map_nets.txt 1_map.tsv))

# the changed nets routed with every other net held
$(eval $(call metal_stage,2_route,flow/metal_route.tcl $(BUILD)/1_map.def $(BUILD)/1_map_nets.txt $(KIT_FILES),\
  METAL_ROUTE_DEF=$(BUILD)/1_map.def METAL_ROUTE_NETS=$(BUILD)/1_map_nets.txt METAL_ROUTE_OUT=$(BUILD)/2_route.def \
  METAL_ROUTE_DRC=$(BUILD)/2_route_drc.rpt $(PNR_CMD) flow/metal_route.tcl,2_route.def))

# their wiring spliced into the mapped DEF, which becomes the database that
# the final stage reads
$(eval $(call metal_stage,3_splice,scripts/splice_nets.py flow/metal_db.tcl $(BUILD)/1_map.def $(BUILD)/2_route.def \
  $(BUILD)/1_map_nets.txt $(KIT_FILES),\
  python3 scripts/splice_nets.py $(BUILD)/1_map.def $(BUILD)/2_route.def $(BUILD)/1_map_nets.txt $(BUILD)/3_splice.def \
  && KIT_DIR=$(KIT_DIR) METAL_DB_DEF=$(BUILD)/3_splice.def METAL_DB_OUT=$(BUILD)/9_route.odb $(PNR_CMD) flow/metal_db.tcl,3_splice.def 9_route.odb))

$(eval $(call metal_stage,final,flow/final.tcl flow/corners.tcl flow/libraries.tcl flow/timing.tcl $(SDC_FILE) $(BUILD)/9_route.odb \
  $(KIT_FILES),$(PNR_CMD) flow/final.tcl,final.odb final.def final.v final_physical.v final.spef))

.PHONY: metal-map metal-route
metal-map: $(BUILD)/1_map.odb
	@cat $(BUILD)/1_map.tsv
metal-route: $(BUILD)/9_route.odb
