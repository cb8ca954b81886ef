# layers changed between a base GDS and its revision
# A metal-only revision may change M1 to M4 and V1 to V3 and nothing else
# (plan, section "Metal-only revision (release 1.5)"). The target fails when
# any other layer changed, and the table is kept for the record either way.
.PHONY: gds-layer-diff gds-layer-diff-bad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_BASE ?= build/$(DESIGN)_lp_b0/final.gds
GDS_REVISION ?= build/$(DESIGN)_lp_b1/final.gds
GDS_DIFF_OUT ?= build/$(DESIGN)_lp_b1/layer_diff.rst
GDS_TOP ?= $(DESIGN)
GDS_MAY_CHANGE ?= M1 M2 M3 M4 V1 V2 V3
GDS_LAYER_PROPERTIES ?= $(KIT_HOME)/KLayout/asap7.lyp
GDS_DIFF = $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --top $(GDS_TOP) --layer-properties $(GDS_LAYER_PROPERTIES)

gds-layer-diff:
	@mkdir -p $(dir $(GDS_DIFF_OUT))
	$(GDS_DIFF) --out $(GDS_DIFF_OUT) --may-change "$(GDS_MAY_CHANGE)" $(GDS_BASE) $(GDS_REVISION)

# the base with a square added on M6 in the top cell: the diff must show
# M6 alone as changed and fail the revision on it
GDS_DIFF_BAD_DIR := build/gds_layer_diff_bad
GDS_DIFF_BAD_GDS := $(GDS_DIFF_BAD_DIR)/m6_added.gds
GDS_DIFF_BAD_LOG := $(GDS_DIFF_BAD_DIR)/layer_diff.log

gds-layer-diff-bad:
	@rm -rf $(GDS_DIFF_BAD_DIR) && mkdir -p $(GDS_DIFF_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/add_m6_shape.py $(GDS_BASE) $(GDS_DIFF_BAD_GDS) $(GDS_TOP)
	@status=0; $(GDS_DIFF) --out $(GDS_DIFF_BAD_DIR)/layer_diff.rst --may-change "$(GDS_MAY_CHANGE)" --expect-change M6 \
	  $(GDS_BASE) $(GDS_DIFF_BAD_GDS) > $(GDS_DIFF_BAD_LOG) 2>&1 || status=$$?; \
	  cat $(GDS_DIFF_BAD_LOG); \
	  if [ $$status -ne 1 ]; then echo "the layer diff ended with status $$status on the revision with M6 added"; exit 1; fi
	@grep -Eq '^M6 +60/0 +.* yes$$' $(GDS_DIFF_BAD_DIR)/layer_diff.rst || { echo "the table does not show M6 changed"; exit 1; }
	@grep -qx 'Changed layers: M6' $(GDS_DIFF_BAD_LOG) || { echo "layers other than M6 show as changed"; exit 1; }
	@grep -q '^FAIL M6 changed' $(GDS_DIFF_BAD_LOG) || { echo "the check did not fail on M6"; exit 1; }
	@! grep '^FAIL' $(GDS_DIFF_BAD_LOG) | grep -v '^FAIL M6 changed' || { echo "the check failed for another reason"; exit 1; }
	@echo "the layer diff failed the revision with a square added on M6, as it should"
