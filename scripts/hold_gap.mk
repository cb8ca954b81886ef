# gap between the hold repair's estimate of the wires and the extracted
# routes, by mode and end class, on a level's routed database before the
# hold ECO; it reads the level's files as they stand and writes only under
# build/hold_gap
.PHONY: hold-gap hold-gap-bad
HOLD_GAP_DIR = $(dir $(BUILD))hold_gap/$(notdir $(BUILD))
HOLD_GAP_BAD_DIR = $(HOLD_GAP_DIR)/bad
HOLD_GAP_SIGNOFF = $(wildcard $(dir $(BUILD))signoff/$(notdir $(BUILD))/timing)
HOLD_GAP_ECO_LOG = $(wildcard $(LAYOUT_LOGS)/9_hold.log)
HOLD_GAP = HOLD_GAP_LEVEL=$(notdir $(BUILD)) HOLD_GAP_SIGNOFF=$(HOLD_GAP_SIGNOFF) HOLD_GAP_ECO_LOG=$(HOLD_GAP_ECO_LOG) \
  $(LAYOUT_ENV) $(PNR_CMD) scripts/hold_gap.tcl

hold-gap:
	$(if $(PNR_CMD),,$(error PNR_CMD is not set))
	@mkdir -p $(HOLD_GAP_DIR)
	@start=$$(date +%s); \
	HOLD_GAP_DB=$(BUILD)/9_route.odb HOLD_GAP_MODES='func shift' HOLD_GAP_DIR=$(HOLD_GAP_DIR) $(HOLD_GAP) \
	  > $(HOLD_GAP_DIR)/hold_gap.log 2>&1 || { grep '^FAIL' $(HOLD_GAP_DIR)/hold_gap.log || tail -n 30 $(HOLD_GAP_DIR)/hold_gap.log; exit 1; }; \
	echo "hold gap of $(notdir $(BUILD)): $$(( $$(date +%s) - start )) s wall"
	@grep '^hold gap' $(HOLD_GAP_DIR)/hold_gap.log
	@test -s $(HOLD_GAP_DIR)/summary.rst && test -s $(HOLD_GAP_DIR)/ends.tsv

# a mode that the SDC does not know must stop the run before any table
hold-gap-bad:
	@rm -rf $(HOLD_GAP_BAD_DIR) && mkdir -p $(HOLD_GAP_BAD_DIR)
	@if HOLD_GAP_DB=$(BUILD)/9_route.odb HOLD_GAP_MODES='func scan' HOLD_GAP_DIR=$(HOLD_GAP_BAD_DIR)/scan $(HOLD_GAP) \
	  > $(HOLD_GAP_BAD_DIR)/scan.log 2>&1; then cat $(HOLD_GAP_BAD_DIR)/scan.log; echo "the hold gap ran with the mode scan"; exit 1; fi
	@grep '^FAIL hold gap: ' $(HOLD_GAP_BAD_DIR)/scan.log
	@grep -q "^FAIL hold gap: .*mode 'scan'" $(HOLD_GAP_BAD_DIR)/scan.log \
	  || { echo "the hold gap failed the mode scan for another reason"; exit 1; }
	@! test -e $(HOLD_GAP_BAD_DIR)/scan/summary.rst || { echo "a summary was written for the mode scan"; exit 1; }
	@echo "the hold gap failed the mode scan as it should"
