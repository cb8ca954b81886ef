DESIGN ?= bejar_cvk
BUILD ?= build/$(DESIGN)
SDC_FILE ?= constraints/$(DESIGN).sdc
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_sdc
HANDOFF_LOGS ?= $(BUILD)/logs
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

# routed layout and its hand-off parasitics
# OpenROAD can't open the router's database, so its DEF is read with the
# kit's LEFs. An OpenROAD database (.odb) is read as it is.
HANDOFF_DB ?= $(BUILD)/final.def
HANDOFF_SS_SPEF ?= $(HANDOFF)/$(DESIGN)_ss.spef
HANDOFF_FF_SPEF ?= $(HANDOFF)/$(DESIGN)_ff.spef
HANDOFF_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS ?= $(addprefix $(HANDOFF_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(LATTICE_MACRO).lef)

# the kit's Liberty of one corner, as the layout reads it
# A library is taken as .lib where that exists, else as .lib.gz, since the
# installed kit compresses some and the updated copy none.
HANDOFF_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_lib = $(or $(wildcard $(HANDOFF_LIB_DIR)/$(1).lib),$(HANDOFF_LIB_DIR)/$(1).lib.gz)
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach name,AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120 \
  SIMPLE_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 SEQ_$(vt)_$(1)_nldm_220123,\
  $(call handoff_lib,asap7sc7p5t_$(name)))) $(call handoff_lib,$(LATTICE_MACRO))
HANDOFF_SS_LIBS ?= $(call handoff_libs,SS)
HANDOFF_FF_LIBS ?= $(call handoff_libs,FF)

# The timed sessions read the kit's sequential Liberty with the clock gates'
# arcs unconditioned, as a chip reads it for scan (integration notes, section
# "Scan"); with the conditions, holding scan_en at 1 stops the gated clocks
# and leaves the registers behind the gates untimed in shift.
HANDOFF_ARC_DIR := $(BUILD)/handoff_libs
handoff_timed_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_ARC_DIR)/$(patsubst %.gz,%,$(notdir $(lib))),$(lib)))
HANDOFF_TIMED_SS_LIBS = $(call handoff_timed_libs,$(HANDOFF_SS_LIBS))
HANDOFF_TIMED_FF_LIBS = $(call handoff_timed_libs,$(HANDOFF_FF_LIBS))

define handoff_arc_lib
$(HANDOFF_ARC_DIR)/$(patsubst %.gz,%,$(notdir $(1))): $(1) scripts/icg_arcs.py
	@mkdir -p $$(@D)
	@python3 scripts/icg_arcs.py $$< $$@
endef
$(foreach lib,$(sort $(foreach name,$(HANDOFF_SS_LIBS) $(HANDOFF_FF_LIBS),$(if $(findstring _SEQ_,$(notdir $(name))),$(name)))),\
  $(eval $(call handoff_arc_lib,$(lib))))

# A revision that sets HANDOFF_UNCONDITIONED_SHIFT takes the mean clock
# arrival of its shift SDC with those unconditioned arcs too, as the timing
# check times the views; the released levels' views keep the conditioned
# arcs they were released with.
HANDOFF_UNCONDITIONED_SHIFT ?=
handoff_mode_libs = $(if $(and $(HANDOFF_UNCONDITIONED_SHIFT),$(filter shift,$(1))),$(HANDOFF_TIMED_$(2)_LIBS),$(HANDOFF_$(2)_LIBS))

# stand-alone SDC of each mode
# The budgets are moved to the clock port by the mean clock arrival at the
# registers. The fast corner's arrival comes from a session of its own,
# since a second corner's libraries leak into the arcs.
HANDOFF_SDC_INPUTS = scripts/clock_arrival.tcl scripts/handoff_sdc.tcl $(SDC_FILE) $(wildcard $(SIGNOFF_HOME)/sdc.tcl) \
  $(HANDOFF_DB) $(if $(filter %.def,$(HANDOFF_DB)),$(HANDOFF_LEFS)) \
  $(HANDOFF_SS_SPEF) $(HANDOFF_FF_SPEF) $(HANDOFF_SS_LIBS) $(HANDOFF_FF_LIBS)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEFS="$(HANDOFF_LEFS)" SDC_FILE=$(SDC_FILE)

define handoff_sdc
$(HANDOFF_WORK)/$(1).sum: $(HANDOFF_SDC_INPUTS) $(if $(HANDOFF_UNCONDITIONED_SHIFT),$(call handoff_mode_libs,$(1),SS) $(call handoff_mode_libs,$(1),FF)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(OPENROAD) $(1)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(DESIGN)_$(1).sdc: $(HANDOFF_WORK)/$(1).sum
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off SDC: $(1)"
	@$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_LIBS="$(call handoff_mode_libs,$(1),FF)" HANDOFF_SPEF=$(HANDOFF_FF_SPEF) \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/$(1)_ff.txt \
	  $(OPENROAD) scripts/clock_arrival.tcl > $(HANDOFF_LOGS)/handoff_$(1)_ff.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/handoff_$(1)_ff.log; exit 1; }
	@$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_LIBS="$(call handoff_mode_libs,$(1),SS)" HANDOFF_SPEF=$(HANDOFF_SS_SPEF) \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/$(1)_ss.txt HANDOFF_FAST_ARRIVAL=$(HANDOFF_WORK)/$(1)_ff.txt HANDOFF_OUTPUT=$$@ \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_$(1)_ss.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/handoff_$(1)_ss.log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/handoff_$(1)_ss.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

.PHONY: handoff-sdc FORCE
handoff-sdc: $(HANDOFF_SDCS)
FORCE:

# hand-off timing against sign-off
# The views are timed by OpenSTA alone, with no sign-off command in reach.
# The selftest lowers the AHB address inputs' hold budget by 100 ps.
.PHONY: own-handoff-timing own-selftest-handoff-timing
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
HANDOFF_THREADS ?= 4
# TIMED_VIEWS and TIMED_NAME name the views that are timed, the renamed
# copies where a level hands off under a name of its own.
TIMED_VIEWS ?= $(HANDOFF)
TIMED_NAME ?= $(DESIGN)
TIMED_FILES := $(foreach mode,$(HANDOFF_MODES),$(TIMED_VIEWS)/$(TIMED_NAME)_$(mode).sdc) \
  $(TIMED_VIEWS)/$(TIMED_NAME).v $(TIMED_VIEWS)/$(TIMED_NAME)_ss.spef $(TIMED_VIEWS)/$(TIMED_NAME)_ff.spef
OWN_HANDOFF_TIMING = HANDOFF_DESIGN=$(TIMED_NAME) HANDOFF_NETLIST=$(TIMED_VIEWS)/$(TIMED_NAME).v \
  HANDOFF_FUNC_SDC=$(1) HANDOFF_SHIFT_SDC=$(TIMED_VIEWS)/$(TIMED_NAME)_shift.sdc \
  HANDOFF_SS_SPEF=$(TIMED_VIEWS)/$(TIMED_NAME)_ss.spef HANDOFF_FF_SPEF=$(TIMED_VIEWS)/$(TIMED_NAME)_ff.spef \
  HANDOFF_SS_LIBS="$(HANDOFF_TIMED_SS_LIBS)" HANDOFF_FF_LIBS="$(HANDOFF_TIMED_FF_LIBS)" \
  SIGNOFF_REPORT=$(SIGNOFF_REPORT) HANDOFF_THREADS=$(HANDOFF_THREADS) OWN_WORK=$(2) \
  bash scripts/handoff_timing.sh
OWN_HANDOFF_TIMING_BAD = tclsh tests/cases/handoff_budget.tcl $(TIMED_VIEWS)/$(TIMED_NAME)_func.sdc \
  $(OWN_SELFTEST_DIR)/handoff_budget.sdc \
  && $(call OWN_HANDOFF_TIMING,$(OWN_SELFTEST_DIR)/handoff_budget.sdc,$(OWN_SELFTEST_DIR)/handoff-timing)

own-handoff-timing: $(TIMED_FILES) $(HANDOFF_TIMED_SS_LIBS) $(HANDOFF_TIMED_FF_LIBS)
	$(call own_run,handoff-timing,$(call OWN_HANDOFF_TIMING,$(TIMED_VIEWS)/$(TIMED_NAME)_func.sdc,$(OWN_DIR)/handoff-timing))

own-selftest-handoff-timing: $(TIMED_FILES) $(HANDOFF_TIMED_SS_LIBS) $(HANDOFF_TIMED_FF_LIBS)
	$(call own_selftest,handoff-timing,$(OWN_HANDOFF_TIMING_BAD),hold func FF off by)
