include tools/own_checks.mk

DESIGN ?= bejar_cvk
BUILD ?= build/$(DESIGN)
SDC_FILE ?= constraints/$(DESIGN).sdc
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)
KIT_BANNED ?= build/kit/banned.txt

.PHONY: own-checks own-checks-selftest

OWN_CHECKS ?= scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing
OWN_DIR := $(BUILD)/own
OWN_SELFTEST_DIR := $(OWN_DIR)/selftest

# The final database is taken once it exists, the placed one before. Power
# reads the final extraction, and estimates parasitics from the placement
# before it.
OWN_STAGE ?= $(if $(wildcard $(BUILD)/final.def),final,7_place)
OWN_NETLIST ?= $(BUILD)/$(OWN_STAGE).v
OWN_DEF ?= $(BUILD)/$(OWN_STAGE).def
OWN_FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
OWN_SPEF ?= $(if $(filter final,$(OWN_STAGE)),$(BUILD)/final.spef)

# The testbench reads constants of the RTL packages, so they are compiled
# beside the netlist.
OWN_BENCH_FILES ?= $(shell python3 -c 'import json; design = json.load(open("$(or $(DESIGN_JSON),design.json)")); \
  print(" ".join([name for name in design["files"] if name.endswith("_pkg.sv")] + design["bench"]["files"]))')

OWN_CELL_MODELS := $(OWN_DIR)/cells.v
OWN_MODELS = $(OWN_CELL_MODELS) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/$(LATTICE_MACRO).sv
OWN_SIM_ENV = OWN_SIM_RUN='$(OWN_SIM_RUN)' OWN_MODELS='$(OWN_MODELS)' OWN_PLUSARGS='$(OWN_PLUSARGS)'

$(OWN_CELL_MODELS): $(OWN_CELL_LIBS) tools/own_checks.mk
	$(own_cell_models_recipe)

# a check's run
# The log keeps everything, and only the result line is printed. A script
# that ends without that line fails the check.
define own_run
@mkdir -p $(OWN_DIR)
@{ $(2); } > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	result=$$(grep '^OWN $(1) ' $(OWN_DIR)/$(1).log | tail -n 1); \
	if [ -z "$$result" ]; then \
	  tail -n 20 $(OWN_DIR)/$(1).log; status=1; \
	  result="OWN $(1) FAIL no result line, see $(OWN_DIR)/$(1).log"; \
	fi; \
	echo "$$result" | tee $(OWN_DIR)/$(1).txt; \
	[ $$status -eq 0 ] && [[ "$$result" == "OWN $(1) PASS "* ]]
endef

# a check's run on its bad input, which must fail for the expected reason
define own_selftest
@mkdir -p $(OWN_SELFTEST_DIR)
@if { $(2); } > $(OWN_SELFTEST_DIR)/$(1).log 2>&1; then \
	  tail -n 5 $(OWN_SELFTEST_DIR)/$(1).log; echo "selftest: $(1) passed its bad input"; exit 1; \
	fi; \
	result=$$(grep '^OWN $(1) FAIL ' $(OWN_SELFTEST_DIR)/$(1).log | tail -n 1); \
	if [[ -z "$$result" || "$$result" == *"can't run"* || "$$result" != *"$(3)"* ]]; then \
	  tail -n 20 $(OWN_SELFTEST_DIR)/$(1).log; \
	  echo "selftest: $(1) did not fail with '$(3)'"; exit 1; \
	fi; \
	echo "selftest $(1): $$result"
endef

# every check runs, and the target fails if any of them does
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(OWN_MAKEFILE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own-checks-selftest:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(OWN_MAKEFILE) --no-print-directory own-selftest-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own check selftests failed:$$failed"; exit 1; fi

# scan shift through every chain
.PHONY: own-scan-shift own-selftest-scan-shift
OWN_SCAN_SHIFT = $(OWN_SIM_ENV) SCAN_CHAINS=$(or $(3),$(SCAN_CHAINS),flow/chains.tcl) OWN_NETLIST=$(1) OWN_WORK=$(2) \
  $(OPENROAD) scripts/scan_shift.tcl
OWN_SCAN_SHIFT_BAD = tclsh tests/cases/scan_enable_cut.tcl $(OWN_NETLIST) $(OWN_SELFTEST_DIR)/scan_enable_cut.v \
  && $(call OWN_SCAN_SHIFT,$(OWN_SELFTEST_DIR)/scan_enable_cut.v,$(OWN_SELFTEST_DIR)/scan-shift)

own-scan-shift: $(OWN_CELL_MODELS)
	$(call own_run,scan-shift,$(call OWN_SCAN_SHIFT,$(OWN_NETLIST),$(OWN_DIR)/scan-shift))

own-selftest-scan-shift: $(OWN_CELL_MODELS)
	$(call own_selftest,scan-shift,$(OWN_SCAN_SHIFT_BAD),mismatches at scan_out)

# the level's netlist judged by the other chain table, the released one for
# a level with a table of its own and C0's for the others, must fail on the
# chain lengths
OTHER_CHAINS = $(if $(SCAN_CHAINS),flow/chains.tcl,flow/chains_c0.tcl)
.PHONY: own-selftest-scan-chains
own-selftest-scan-chains: $(OWN_CELL_MODELS)
	$(call own_selftest,scan-shift,$(call OWN_SCAN_SHIFT,$(OWN_NETLIST),$(OWN_SELFTEST_DIR)/scan-chains,$(OTHER_CHAINS)),chain lengths against)

# control outputs known after minimum-length resets
.PHONY: own-x-after-reset own-selftest-x-after-reset
OWN_X_AFTER_RESET = $(OWN_SIM_ENV) OWN_NETLIST=$(1) OWN_WORK=$(2) tclsh scripts/x_after_reset.tcl
OWN_X_AFTER_RESET_BAD = tclsh tests/cases/reset_cut.tcl vrst_n $(OWN_NETLIST) $(OWN_SELFTEST_DIR)/vrst_n_cut.v \
  && $(call OWN_X_AFTER_RESET,$(OWN_SELFTEST_DIR)/vrst_n_cut.v,$(OWN_SELFTEST_DIR)/x-after-reset)

own-x-after-reset: $(OWN_CELL_MODELS)
	$(call own_run,x-after-reset,$(call OWN_X_AFTER_RESET,$(OWN_NETLIST),$(OWN_DIR)/x-after-reset))

own-selftest-x-after-reset: $(OWN_CELL_MODELS)
	$(call own_selftest,x-after-reset,$(OWN_X_AFTER_RESET_BAD),unknown after reset: key_valid)

# SLVT share of the standard cells
.PHONY: own-slvt-share own-selftest-slvt-share
OWN_SLVT_SHARE = OWN_NETLIST=$(1) $(OPENROAD) scripts/slvt_share.tcl
OWN_SLVT_SHARE_BAD = tclsh tests/cases/slvt_netlist.tcl $(OWN_NETLIST) $(OWN_SELFTEST_DIR)/slvt.v \
  && $(call OWN_SLVT_SHARE,$(OWN_SELFTEST_DIR)/slvt.v)

own-slvt-share:
	$(call own_run,slvt-share,$(call OWN_SLVT_SHARE,$(OWN_NETLIST)))

own-selftest-slvt-share:
	$(call own_selftest,slvt-share,$(OWN_SLVT_SHARE_BAD),limit 32%)

# idle power against full load
# The selftest gives the workload's activity as the idle one. A level may
# set its own targets: IDLE_MAX_PCT replaces the 15% bound, and IDLE_MAX_MW
# and WORKLOAD_MAX_MW are judged only when set.
.PHONY: own-idle-power own-selftest-idle-power
IDLE_MAX_PCT ?=
IDLE_MAX_MW ?=
WORKLOAD_MAX_MW ?=
OWN_ACTIVITY = $(OWN_SIM_ENV) OWN_NETLIST=$(OWN_NETLIST) OWN_BENCH_FILES='$(OWN_BENCH_FILES)' OWN_WORK=$(1) \
  tclsh scripts/power_activity.tcl
OWN_POWER_INPUTS = OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_LIB_DIR=$(OWN_LIB_DIR) OWN_SDC=$(SDC_FILE)
OWN_POWER = $(OWN_POWER_INPUTS) IDLE_MAX_PCT=$(IDLE_MAX_PCT) IDLE_MAX_MW=$(IDLE_MAX_MW) WORKLOAD_MAX_MW=$(WORKLOAD_MAX_MW) \
  OWN_WORK=$(1) IDLE_VCD=$(1)/$(2).vcd WORKLOAD_VCD=$(1)/workload.vcd $(OPENROAD) scripts/idle_power.tcl
OWN_IDLE_POWER = $(call OWN_ACTIVITY,$(OWN_DIR)/idle-power) && $(call OWN_POWER,$(OWN_DIR)/idle-power,idle)
OWN_IDLE_POWER_BAD = $(call OWN_ACTIVITY,$(OWN_SELFTEST_DIR)/idle-power) \
  && $(call OWN_POWER,$(OWN_SELFTEST_DIR)/idle-power,workload)

own-idle-power: $(OWN_CELL_MODELS)
	$(call own_run,idle-power,$(OWN_IDLE_POWER))

own-selftest-idle-power: $(OWN_CELL_MODELS)
	$(call own_selftest,idle-power,$(OWN_IDLE_POWER_BAD),100.0%)

# standard-cell power of the check's windows by group, clock domain, unit
# and hclk register group, a measurement without a limit
# The check's dumps are read where they stand and are newer than the
# netlist. Otherwise both windows are simulated again first.
.PHONY: power-breakdown power-breakdown-dumps
OWN_POWER_DUMPS := $(OWN_DIR)/idle-power/idle.vcd $(OWN_DIR)/idle-power/workload.vcd
OWN_BREAKDOWN_DIR := $(OWN_DIR)/power-breakdown
OWN_STALE_DUMPS = $(shell for dump in $(OWN_POWER_DUMPS); do \
  [ -s $$dump ] && [ ! $(OWN_NETLIST) -nt $$dump ] || echo $$dump; done)

power-breakdown-dumps: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BREAKDOWN_DIR)
	@$(call OWN_ACTIVITY,$(OWN_DIR)/idle-power) > $(OWN_BREAKDOWN_DIR)/activity.log 2>&1 \
	  || { tail -n 20 $(OWN_BREAKDOWN_DIR)/activity.log; rm -f $(OWN_POWER_DUMPS); exit 1; }

power-breakdown: $(if $(OWN_STALE_DUMPS),power-breakdown-dumps)
	@mkdir -p $(OWN_BREAKDOWN_DIR)
	@$(OWN_POWER_INPUTS) OWN_WORK=$(OWN_BREAKDOWN_DIR) IDLE_VCD=$(OWN_DIR)/idle-power/idle.vcd \
	  WORKLOAD_VCD=$(OWN_DIR)/idle-power/workload.vcd $(OPENROAD) scripts/power_breakdown.tcl \
	  > $(OWN_BREAKDOWN_DIR)/breakdown.log 2>&1 || { tail -n 20 $(OWN_BREAKDOWN_DIR)/breakdown.log; exit 1; }
	@cat $(OWN_BREAKDOWN_DIR)/breakdown.txt

# hclk arrival and skew at the registers on the AHB port paths, and the mean
# arrival of the port register groups (vclk at the pixel input and key output
# registers, hclk at the AHB input and output registers), in func mode at the
# slow and the fast corner, a measurement without a limit
# The bad input is the routed netlist with the clock pin of one such register
# moved to an undriven net.
.PHONY: clock-arrival clock-arrival-bad
ARRIVAL_DIR := $(BUILD)/clock_arrival
ARRIVAL_BAD_DIR := $(ARRIVAL_DIR)/bad
ARRIVAL_CUT_REGISTER := u_ahb_regs.lat_data_hi[16]
ARRIVAL_FIGURE := ^hclk arrival at the port registers, func mode
clock_arrival_run = $(HANDOFF_ENV) HANDOFF_DB=$(1) HANDOFF_TOP=$(DESIGN) HANDOFF_MODE=func \
  HANDOFF_LIBS="$(call handoff_mode_libs,func,$(3))" HANDOFF_SPEF=$(HANDOFF_$(3)_SPEF) ARRIVAL_CORNER=$(3) \
  HANDOFF_ARRIVAL=$(2)/mean_$(3).txt ARRIVAL_REGISTERS=$(2)/registers_$(3).tsv ARRIVAL_GROUPS=$(2)/groups_$(3).tsv \
  $(OPENROAD) scripts/clock_arrival.tcl > $(2)/arrival_$(3).log 2>&1
clock_arrival_corner = $(call clock_arrival_run,$(HANDOFF_DB),$(ARRIVAL_DIR),$(1)) \
  || { tail -n 20 $(ARRIVAL_DIR)/arrival_$(1).log; exit 1; }; \
  grep -q '$(ARRIVAL_FIGURE), $(1):' $(ARRIVAL_DIR)/arrival_$(1).log \
  || { echo "no figure in $(ARRIVAL_DIR)/arrival_$(1).log"; exit 1; }; \
  [ -s $(ARRIVAL_DIR)/groups_$(1).tsv ] || { echo "no group table $(ARRIVAL_DIR)/groups_$(1).tsv"; exit 1; }

clock-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@$(call clock_arrival_corner,SS)
	@$(call clock_arrival_corner,FF)
	@grep -h -E '^(hclk|vclk) |^the .* paths also end |^mean clock arrival' $(ARRIVAL_DIR)/arrival_SS.log $(ARRIVAL_DIR)/arrival_FF.log

clock-arrival-bad:
	@mkdir -p $(ARRIVAL_BAD_DIR)
	tclsh tests/cases/clock_cut.tcl '$(ARRIVAL_CUT_REGISTER)' $(BUILD)/final.v $(ARRIVAL_BAD_DIR)/clock_cut.v
	@if $(call clock_arrival_run,$(ARRIVAL_BAD_DIR)/clock_cut.v,$(ARRIVAL_BAD_DIR),SS); then \
	  tail -n 5 $(ARRIVAL_BAD_DIR)/arrival_SS.log; echo "the clock arrival figure passed a netlist with a clock cut"; exit 1; fi
	@grep -F -q 'no clock reaches 1 of the registers on the AHB port paths: $(ARRIVAL_CUT_REGISTER)' $(ARRIVAL_BAD_DIR)/arrival_SS.log \
	  || { tail -n 20 $(ARRIVAL_BAD_DIR)/arrival_SS.log; echo "the clock arrival figure did not fail for the cut clock"; exit 1; }
	@grep -F 'no clock reaches' $(ARRIVAL_BAD_DIR)/arrival_SS.log | head -n 1
	@echo "the clock arrival figure failed the netlist with the clock of $(ARRIVAL_CUT_REGISTER) cut, as it should"

# the figure's tables, run again only when an input has changed since they
# were written
.PHONY: clock-arrival-tables
ARRIVAL_INPUTS = scripts/clock_arrival.tcl $(SDC_FILE) $(wildcard $(SIGNOFF_HOME)/sdc.tcl) $(HANDOFF_DB) \
  $(if $(filter %.def,$(HANDOFF_DB)),$(HANDOFF_LEFS)) $(HANDOFF_SS_SPEF) $(HANDOFF_FF_SPEF) \
  $(call handoff_mode_libs,func,SS) $(call handoff_mode_libs,func,FF)

clock-arrival-tables:
	@mkdir -p $(ARRIVAL_DIR)
	@sums=$$(sha256sum $(ARRIVAL_INPUTS)) || exit 1; \
	printf '%s\n%s\n' "$$sums" 'HRST_BUDGET=$(HRST_BUDGET) SPEED_GRADE=$(SPEED_GRADE)' > $(ARRIVAL_DIR)/inputs.sum.$$$$; \
	if cmp -s $(ARRIVAL_DIR)/inputs.sum.$$$$ $(ARRIVAL_DIR)/inputs.sum \
	  && [ -s $(ARRIVAL_DIR)/groups_SS.tsv ] && [ -s $(ARRIVAL_DIR)/groups_FF.tsv ]; then \
	  rm $(ARRIVAL_DIR)/inputs.sum.$$$$; echo "clock arrival tables of $(BUILD) are current in $(ARRIVAL_DIR)"; \
	else \
	  rm -f $(ARRIVAL_DIR)/inputs.sum; \
	  $(MAKE) --no-print-directory clock-arrival BUILD=$(BUILD) ARRIVAL_DIR=$(ARRIVAL_DIR) || exit 1; \
	  mv $(ARRIVAL_DIR)/inputs.sum.$$$$ $(ARRIVAL_DIR)/inputs.sum; \
	fi

# mean arrival of the port register groups against a reference level, for a
# level that must drop in for it
# The bad input is the level's routed netlist with four buffers put between
# the hclk port and its tree, which must fail both hclk groups at both
# corners and leave the vclk groups within range.
.PHONY: clock-arrival-dropin clock-arrival-dropin-bad
ARRIVAL_REFERENCE ?= build/$(DESIGN)_lp_b0
ARRIVAL_REFERENCE_DIR ?= $(ARRIVAL_REFERENCE)/clock_arrival
ARRIVAL_DROPIN_BAD_DIR := $(ARRIVAL_DIR)/dropin_bad
ARRIVAL_DELAY_BUFFERS := 4
clock_arrival_delayed = $(call clock_arrival_run,$(ARRIVAL_DROPIN_BAD_DIR)/clock_delay.v,$(ARRIVAL_DROPIN_BAD_DIR),$(1)) \
  || { tail -n 20 $(ARRIVAL_DROPIN_BAD_DIR)/arrival_$(1).log; exit 1; }

clock-arrival-dropin:
	$(if $(filter $(abspath $(ARRIVAL_REFERENCE)),$(abspath $(BUILD))),$(error $(BUILD) is its own reference))
	@$(MAKE) --no-print-directory clock-arrival-tables BUILD=$(ARRIVAL_REFERENCE) ARRIVAL_DIR=$(ARRIVAL_REFERENCE_DIR)
	@$(MAKE) --no-print-directory clock-arrival-tables BUILD=$(BUILD) ARRIVAL_DIR=$(ARRIVAL_DIR)
	@python3 scripts/arrival_compare.py $(ARRIVAL_REFERENCE_DIR) $(ARRIVAL_DIR)

clock-arrival-dropin-bad:
	@mkdir -p $(ARRIVAL_DROPIN_BAD_DIR)
	tclsh tests/cases/clock_delay.tcl hclk $(ARRIVAL_DELAY_BUFFERS) $(BUILD)/final.v $(ARRIVAL_DROPIN_BAD_DIR)/clock_delay.v
	@$(MAKE) --no-print-directory clock-arrival-tables BUILD=$(ARRIVAL_REFERENCE) ARRIVAL_DIR=$(ARRIVAL_REFERENCE_DIR)
	@$(call clock_arrival_delayed,SS)
	@$(call clock_arrival_delayed,FF)
	@if python3 scripts/arrival_compare.py $(ARRIVAL_REFERENCE_DIR) $(ARRIVAL_DROPIN_BAD_DIR) > $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt; then \
	  cat $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt; echo "the drop-in check passed the netlist with hclk delayed"; exit 1; fi
	@cat $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt
	@failed=$$(grep -E -c '^ahb_(input|output) +(SS|FF) .* fail$$' $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt); \
	passed=$$(grep -E -c '^(pixel_input|key_output) +(SS|FF) .* pass$$' $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt); \
	grep -q '^clock arrival drop-in .*: FAIL' $(ARRIVAL_DROPIN_BAD_DIR)/compare.txt && [ "$$failed" -eq 4 ] && [ "$$passed" -eq 4 ] \
	  || { echo "the drop-in check did not fail exactly the hclk groups of the netlist with hclk delayed"; exit 1; }
	@echo "the drop-in check failed the netlist with hclk delayed by $(ARRIVAL_DELAY_BUFFERS) buffers on its hclk groups, as it should"

# aspect ratio and starting utilization
.PHONY: own-outline own-selftest-outline
# The level's targets (flow/targets*.tcl) give aspect, utilization and die.
LEVEL_TARGETS ?= flow/targets.tcl
OWN_OUTLINE = OWN_FLOORPLAN_DEF=$(2) OWN_DEF=$(1) LEVEL_TARGETS=$(LEVEL_TARGETS) $(OPENROAD) scripts/outline.tcl
OWN_OUTLINE_BAD = tclsh tests/cases/wide_die.tcl $(OWN_DEF) $(OWN_SELFTEST_DIR)/wide_die.def \
  && $(call OWN_OUTLINE,$(OWN_SELFTEST_DIR)/wide_die.def,$(OWN_FLOORPLAN_DEF))

own-outline:
	$(call own_run,outline,$(call OWN_OUTLINE,$(OWN_DEF),$(OWN_FLOORPLAN_DEF)))

own-selftest-outline:
	$(call own_selftest,outline,$(OWN_OUTLINE_BAD),aspect ratio)

# the check with this level's targets on the other level's placed layout,
# which must fail
.PHONY: outline-other
OTHER_BUILD ?=
outline-other:
	$(if $(OTHER_BUILD),,$(error this level has no other level to judge))
	$(call own_selftest,outline,$(call OWN_OUTLINE,$(OTHER_BUILD)/7_place.def,$(OTHER_BUILD)/2_floorplan.def),off:)

# instances that the kit update would ban
# derates on library cells: each must match an instance of the level.
# The bad input names the other lattice macro in the SDC, whose library is
# read too, so its derate matches a library cell but no instance.
.PHONY: own-derate own-selftest-derate
OWN_DERATE = OWN_NETLIST=$(1) OWN_SDC=$(SDC_FILE) OWN_MACROS="$(KIT_LATTICE_MACROS)" $(2) $(OPENROAD) scripts/derate_check.tcl
DERATE_OTHER_MACRO = $(firstword $(filter-out $(LATTICE_MACRO),$(KIT_LATTICE_MACROS)))

own-derate:
	$(call own_run,derate,$(call OWN_DERATE,$(OWN_NETLIST)))

own-selftest-derate:
	$(call own_selftest,derate,$(call OWN_DERATE,$(OWN_NETLIST),DERATE_MACRO=$(DERATE_OTHER_MACRO)),derate on $(DERATE_OTHER_MACRO) matches no instance)

.PHONY: own-kit-ban own-selftest-kit-ban
OWN_KIT_BAN = KIT_BANNED=$(KIT_BANNED) OWN_NETLIST=$(1) $(OPENROAD) scripts/kit_ban.tcl
OWN_KIT_BAN_BAD = tclsh tests/cases/banned_cells.tcl $(OWN_NETLIST) $(OWN_SELFTEST_DIR)/banned.v \
  && $(call OWN_KIT_BAN,$(OWN_SELFTEST_DIR)/banned.v)

own-kit-ban: $(KIT_BANNED)
	$(call own_run,kit-ban,$(call OWN_KIT_BAN,$(OWN_NETLIST)))

own-selftest-kit-ban: $(KIT_BANNED)
	$(call own_selftest,kit-ban,$(OWN_KIT_BAN_BAD),FAIL 2 instances banned)

# frozen instances kept on their master and place by the ECO
.PHONY: own-unchanged-share own-selftest-unchanged-share
OWN_FROZEN_DEF ?= build/$(DESIGN)/final.def
OWN_UNCHANGED_SHARE = OWN_FROZEN_DEF=$(OWN_FROZEN_DEF) OWN_DEF=$(1) $(OPENROAD) scripts/unchanged_share.tcl
OWN_UNCHANGED_SHARE_BAD = tclsh tests/cases/moved_cells.tcl $(OWN_DEF) $(OWN_SELFTEST_DIR)/moved_cells.def \
  && $(call OWN_UNCHANGED_SHARE,$(OWN_SELFTEST_DIR)/moved_cells.def)

own-unchanged-share:
	$(call own_run,unchanged-share,$(call OWN_UNCHANGED_SHARE,$(OWN_DEF)))

own-selftest-unchanged-share:
	$(call own_selftest,unchanged-share,$(OWN_UNCHANGED_SHARE_BAD),(limit 95%))

# the same count against a second start, for a revision whose changes add
# to those of an earlier ECO
.PHONY: own-unchanged-share-frozen own-selftest-unchanged-share-frozen
OWN_SECOND_FROZEN_DEF ?= build/$(DESIGN)/final.def
OWN_UNCHANGED_SHARE_SECOND = OWN_CHECK_NAME=unchanged-share-frozen OWN_FROZEN_DEF=$(OWN_SECOND_FROZEN_DEF) OWN_DEF=$(1) \
  $(OPENROAD) scripts/unchanged_share.tcl
OWN_UNCHANGED_SHARE_SECOND_BAD = tclsh tests/cases/moved_cells.tcl $(OWN_DEF) $(OWN_SELFTEST_DIR)/moved_cells_second.def \
  && $(call OWN_UNCHANGED_SHARE_SECOND,$(OWN_SELFTEST_DIR)/moved_cells_second.def)

own-unchanged-share-frozen:
	$(call own_run,unchanged-share-frozen,$(call OWN_UNCHANGED_SHARE_SECOND,$(OWN_DEF)))

own-selftest-unchanged-share-frozen:
	$(call own_selftest,unchanged-share-frozen,$(OWN_UNCHANGED_SHARE_SECOND_BAD),(limit 95%))

# the hand-off GDS under the level's own cell name against the signed-off one
# The selftest moves one shape of the renamed GDS.
.PHONY: own-renamed-gds own-selftest-renamed-gds
OWN_RENAMED_GDS = RENAME_FROM=$(DESIGN) RENAME_TO=$(HANDOFF_NAME) RENAMED_GDS=$(1) SIGNED_GDS=$(FINAL_GDS) \
  $(STREAM_CMD) scripts/renamed_gds.py
OWN_RENAMED_GDS_BAD = $(STREAM_CMD) tests/cases/moved_shape.py -rd input=$(RENAMED_GDS) -rd output=$(OWN_SELFTEST_DIR)/moved_shape.gds \
  && $(call OWN_RENAMED_GDS,$(OWN_SELFTEST_DIR)/moved_shape.gds)

own-renamed-gds: $(RENAMED_GDS)
	$(call own_run,renamed-gds,$(call OWN_RENAMED_GDS,$(RENAMED_GDS)))

own-selftest-renamed-gds: $(RENAMED_GDS)
	$(call own_selftest,renamed-gds,$(OWN_RENAMED_GDS_BAD),differences from the signed-off GDS)
