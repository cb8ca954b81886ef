# hold buffers of a routed level by the pin they protect and by the modes
# and corners that need them, for area studies; the target reads the
# level's final files as they stand and does not rebuild the layout
.PHONY: hold-buffer-table hold-buffer-table-bad
HOLD_TABLE_DIR = $(BUILD)/hold_buffers
HOLD_TABLE_BAD_DIR = $(HOLD_TABLE_DIR)/bad
HOLD_TABLE = HOLD_LEVEL=$(notdir $(BUILD)) $(LAYOUT_ENV) $(PNR_CMD) scripts/hold_buffer_table.tcl

hold-buffer-table:
	@mkdir -p $(HOLD_TABLE_DIR)
	@start=$$(date +%s); \
	HOLD_DB=$(BUILD)/final.odb HOLD_SPEF=$(BUILD)/final.spef HOLD_TABLE_DIR=$(HOLD_TABLE_DIR) $(HOLD_TABLE) \
	  > $(HOLD_TABLE_DIR)/table.log 2>&1 || { grep '^FAIL' $(HOLD_TABLE_DIR)/table.log || tail -n 30 $(HOLD_TABLE_DIR)/table.log; exit 1; }; \
	echo "hold buffer table of $(notdir $(BUILD)): $$(( $$(date +%s) - start )) s wall"
	@grep '^hold' $(HOLD_TABLE_DIR)/table.log
	@test -s $(HOLD_TABLE_DIR)/table.rst && test -s $(HOLD_TABLE_DIR)/chains.tsv

# a run that must fail: $(1) case, $(2) database, $(3) SPEF, $(4) words of
# the reason it must give; it may leave no table
define hold_table_bad
@if HOLD_DB=$(2) HOLD_SPEF=$(3) HOLD_TABLE_DIR=$(HOLD_TABLE_BAD_DIR)/$(1) $(HOLD_TABLE) > $(HOLD_TABLE_BAD_DIR)/$(1).log 2>&1; then \
  cat $(HOLD_TABLE_BAD_DIR)/$(1).log; echo "the hold buffer table ran on $(2) with $(3)"; exit 1; fi
@grep '^FAIL hold buffer table: ' $(HOLD_TABLE_BAD_DIR)/$(1).log
@grep -q '^FAIL hold buffer table: .*$(4)' $(HOLD_TABLE_BAD_DIR)/$(1).log \
  || { echo "the hold buffer table failed $(1) for another reason"; exit 1; }
@! test -e $(HOLD_TABLE_BAD_DIR)/$(1)/table.rst || { echo "a table was written for $(1)"; exit 1; }
endef

# The placed database predates every hold repair, a SPEF cut after its
# first net leaves the chains without parasitics, and a missing SPEF can't
# be read; each must fail with its reason.
hold-buffer-table-bad:
	@rm -rf $(HOLD_TABLE_BAD_DIR) && mkdir -p $(HOLD_TABLE_BAD_DIR)
	awk '/^\*D_NET/ && ++nets == 2 {exit} {print}' $(BUILD)/final.spef > $(HOLD_TABLE_BAD_DIR)/one_net.spef
	@test "$$(grep -c '^\*D_NET' $(HOLD_TABLE_BAD_DIR)/one_net.spef)" = 1 || { echo "the cut SPEF does not hold one net"; exit 1; }
	$(call hold_table_bad,placed,$(BUILD)/7_place.odb,$(BUILD)/final.spef,no hold buffers)
	$(call hold_table_bad,one_net,$(BUILD)/final.odb,$(HOLD_TABLE_BAD_DIR)/one_net.spef,without parasitics)
	$(call hold_table_bad,no_spef,$(BUILD)/final.odb,$(HOLD_TABLE_BAD_DIR)/missing.spef,HOLD_SPEF names no file)
	@echo "the hold buffer table failed the placed database, the SPEF of one net and the missing SPEF, as it should"
