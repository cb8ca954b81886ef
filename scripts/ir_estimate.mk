# static IR drop of a level's placed layout at the typical corner, with
# every lattice macro at its Liberty power plus 3 mW as the sign-off IR
# check counts it, to set the grid over the macros before the layout goes
# on; it reads the level's files as they stand and writes only under
# IR_DIR. IR_INPUT may name another placed DEF of the level, such as one
# with a trial grid.
.PHONY: ir-estimate ir-estimate-bad
IR_INPUT ?= $(BUILD)/7_place.def
IR_DIR ?= $(BUILD)/ir_estimate
IR_BAD_DIR = $(IR_DIR)/bad
IR_ESTIMATE = IR_INPUT=$(1) IR_DIR=$(2) $(LAYOUT_ENV) $(OPENROAD) scripts/ir_estimate.tcl

ir-estimate:
	@test -s $(IR_INPUT) || { echo "no placed layout $(IR_INPUT)"; exit 1; }
	@mkdir -p $(IR_DIR) && rm -f $(IR_DIR)/summary.txt
	@start=$$(date +%s); \
	$(call IR_ESTIMATE,$(IR_INPUT),$(IR_DIR)) > $(IR_DIR)/ir_estimate.log 2>&1 \
	  || { grep '^FAIL' $(IR_DIR)/ir_estimate.log || tail -n 30 $(IR_DIR)/ir_estimate.log; exit 1; }; \
	echo "ir estimate of $(IR_INPUT): $$(( $$(date +%s) - start )) s wall"
	@cat $(IR_DIR)/macros.txt
	@grep '^ir estimate' $(IR_DIR)/summary.txt
	@[ "$$(grep -c '^ir estimate V[DS][DS]: worst drop .* mV' $(IR_DIR)/summary.txt)" = 2 ] \
	  || { echo "the estimate gives no drop for each rail"; exit 1; }

# The placed DEF with the vias between M8 and M9 of VDD cut leaves the
# rail's pins on M9 floating above the grid, so the solver must refuse it
# and no figure may be given.
ir-estimate-bad:
	@case $(IR_INPUT) in *.def) ;; *) echo "the bad case is cut from a DEF, not $(IR_INPUT)"; exit 1;; esac
	@test -s $(IR_INPUT) || { echo "no placed layout $(IR_INPUT)"; exit 1; }
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)
	@awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	  special && /^ *- / { vdd = ($$2 == "VDD") } !(special && vdd && /via8_9/)' $(IR_INPUT) > $(IR_BAD_DIR)/cut_m9.def
	@[ $$(( $$(wc -l < $(IR_INPUT)) - $$(wc -l < $(IR_BAD_DIR)/cut_m9.def) )) -gt 0 ] || { echo "no via of VDD was cut"; exit 1; }
	@if $(call IR_ESTIMATE,$(IR_BAD_DIR)/cut_m9.def,$(IR_BAD_DIR)) > $(IR_BAD_DIR)/ir_estimate.log 2>&1; then \
	  grep '^ir estimate' $(IR_BAD_DIR)/ir_estimate.log; echo "the estimate ran on the cut grid"; exit 1; fi
	@grep '^FAIL ir estimate: ' $(IR_BAD_DIR)/ir_estimate.log
	@grep -q '^FAIL ir estimate: .*VDD' $(IR_BAD_DIR)/ir_estimate.log \
	  || { echo "the estimate failed the cut grid for another reason"; exit 1; }
	@! test -e $(IR_BAD_DIR)/summary.txt || { echo "a summary was written for the cut grid"; exit 1; }
	@echo "the estimate refused the grid with the VDD pins cut off, as it should"
