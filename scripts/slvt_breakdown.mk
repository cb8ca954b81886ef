# SLVT cells of a level's final layout by the stage that made them SLVT, by
# unit and by function. It reads the level's stage databases as they stand
# and writes only under $(BUILD)/slvt. With SLVT_REFERENCE naming another
# level, that level's breakdown is made first and subtracted in compare.txt.
.PHONY: slvt-breakdown slvt-breakdown-bad
SLVT_DIR = $(BUILD)/slvt
SLVT_BAD_DIR = $(SLVT_DIR)/bad
SLVT_STAGES ?= 2_floorplan 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_place 8_cts 9_route$(if $(HOLD_ECO_AIM), 9_hold) final
SLVT_REFERENCE ?=
SLVT_TABLES = SLVT_STAGE_DIR=$(1) SLVT_TABLE_DIR=$(2) SLVT_STAGES='$(SLVT_STAGES)' SYNTH_NETLIST=$(SYNTH_NETLIST) \
  DESIGN_NAME=$(DESIGN) $(PNR_CMD) scripts/slvt_breakdown.tcl
SLVT_REPORT = python3 scripts/slvt_breakdown.py $(SLVT_DIR)/tables $(SLVT_DIR) --level $(notdir $(BUILD)) \
  --stages '1_synth $(SLVT_STAGES)'$(if $(SLVT_REFERENCE), --reference $(SLVT_REFERENCE)/slvt --reference-level $(notdir $(SLVT_REFERENCE)))

slvt-breakdown:
	$(if $(PNR_CMD),,$(error PNR_CMD is not set))
	$(if $(SLVT_REFERENCE),@$(MAKE) --no-print-directory slvt-breakdown BUILD=$(SLVT_REFERENCE) SLVT_REFERENCE=)
	@rm -rf $(SLVT_DIR)/tables $(addprefix $(SLVT_DIR)/,breakdown.txt compare.txt cells.tsv stages.tsv) && mkdir -p $(SLVT_DIR)/tables
	@start=$$(date +%s); \
	$(call SLVT_TABLES,$(BUILD),$(SLVT_DIR)/tables) > $(SLVT_DIR)/tables.log 2>&1 \
	  || { grep '^FAIL' $(SLVT_DIR)/tables.log || tail -n 30 $(SLVT_DIR)/tables.log; exit 1; }; \
	$(SLVT_REPORT) || exit 1; \
	echo "slvt breakdown of $(notdir $(BUILD)): $$(( $$(date +%s) - start )) s wall"
	@test -s $(SLVT_DIR)/breakdown.txt && test -s $(SLVT_DIR)/cells.tsv

# a run that must fail: $(1) case, $(2) words of the reason it must give;
# it may leave no stage table of the final layout
define slvt_breakdown_bad
@if $(call SLVT_TABLES,$(SLVT_BAD_DIR)/$(1),$(SLVT_BAD_DIR)/$(1)/tables) > $(SLVT_BAD_DIR)/$(1).log 2>&1; then \
  cat $(SLVT_BAD_DIR)/$(1).log; echo "the slvt breakdown ran on the $(1) stage databases"; exit 1; fi
@grep '^FAIL slvt breakdown: ' $(SLVT_BAD_DIR)/$(1).log
@grep -q '^FAIL slvt breakdown: .*$(2)' $(SLVT_BAD_DIR)/$(1).log \
  || { echo "the slvt breakdown failed the $(1) stage databases for another reason"; exit 1; }
@! test -e $(SLVT_BAD_DIR)/$(1)/tables/final.tsv || { echo "a final table was written for the $(1) stage databases"; exit 1; }
endef

# The level's databases stand in two folders: in one the clock tree's is
# cut short, in the other the routed one is left out. Both must fail.
slvt-breakdown-bad:
	@rm -rf $(SLVT_BAD_DIR) && mkdir -p $(SLVT_BAD_DIR)/cut $(SLVT_BAD_DIR)/missing
	@for stage in $(SLVT_STAGES); do \
	  test -s $(BUILD)/$$stage.odb || { echo "no $(BUILD)/$$stage.odb to start from"; exit 1; }; \
	  ln -s $(abspath $(BUILD))/$$stage.odb $(SLVT_BAD_DIR)/cut/$$stage.odb; \
	  ln -s $(abspath $(BUILD))/$$stage.odb $(SLVT_BAD_DIR)/missing/$$stage.odb; \
	done
	rm $(SLVT_BAD_DIR)/cut/8_cts.odb && head -c 100000 $(BUILD)/8_cts.odb > $(SLVT_BAD_DIR)/cut/8_cts.odb
	rm $(SLVT_BAD_DIR)/missing/9_route.odb
	$(call slvt_breakdown_bad,cut,unreadable database .*8_cts.odb)
	$(call slvt_breakdown_bad,missing,no stage file .*9_route.odb)
	@echo "the slvt breakdown failed the cut clock tree database and the missing routed one, as it should"
