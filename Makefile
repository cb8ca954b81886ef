DESIGN := bejar_cvk
BUILD ?= build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# the level's design description names its RTL; the fast speed grade has its own
DESIGN_JSON = design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILE := constraints/$(DESIGN).sdc

# the reset path change: one patch, applied to a copy of the released units
# (plan, section "Reset path ECO (release 1.3)"); the fast grade and the ECO
# revisions name the copies, the released levels the units
PATCH_FILE := eco/hrst_path.patch
PATCHED_DIR := build/rtl_patched
PATCHED_UNITS := cvk_ahb_regs.sv cvk_lattice_queue.sv
PATCHED_RTL := $(addprefix $(PATCHED_DIR)/,$(PATCHED_UNITS))
apply_patch = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(addprefix rtl/,$(PATCHED_UNITS)) $(1)/rtl/ \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth equiv early place clean FORCE

all: synth

# A stage reruns only when the content of its inputs changes. The stamp
# beside its output holds their sha256 sums and the tool's version, and is
# rewritten only when these differ, so make sees a new date on it exactly then.
# The new sums go to a file of the make's own process, since makes of
# several levels run side by side share the kit's stamp.
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$PPID
@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

# the sign-off command's own folder, which holds its SDC helper
SIGNOFF_HOME := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))

include tools/tools.mk

# levels
# The folder that BUILD names picks the level: the frozen layout, the ECO
# on it, or the compact derivative. The derivative is the same design in
# an outline of its own, built with the updated kit from synthesis on.
ECO_BUILD ?= build/$(DESIGN)_eco
COMPACT_BUILD ?= build/$(DESIGN)_compact
FAST_BUILD ?= build/$(DESIGN)_fast
ECO2_BUILD ?= build/$(DESIGN)_eco2
COMPACT_ECO_BUILD ?= build/$(DESIGN)_compact_eco
LP_BUILD ?= build/$(DESIGN)_lp
LP_B0_BUILD ?= build/$(DESIGN)_lp_b0
LP_B1_BUILD ?= build/$(DESIGN)_lp_b1
LP_C0_BUILD ?= build/$(DESIGN)_lp_c0
LP_C0_BASE_BUILD ?= build/$(DESIGN)_lp_c0_base
M32_BUILD ?= build/$(DESIGN)_m32
M32_BASE_BUILD ?= build/$(DESIGN)_m32_base
KIT_DIR ?= build/kit
ifeq ($(abspath $(BUILD)),$(abspath $(ECO2_BUILD)))
# the reset path ECO on the ECO database: the patched RTL, resynthesized on
# the updated kit, copied into the routed database by the ECO's stages
# (flow/feco.mk); its views keep the name bejar_cvk
LEVEL := eco2
REVISION_START := $(ECO_BUILD)
REVISION_FLOORPLAN := build/$(DESIGN)
LEVEL_TARGETS := flow/targets.tcl
REVISION_OWN_CHECKS := unchanged-share unchanged-share-frozen
else ifeq ($(abspath $(BUILD)),$(abspath $(COMPACT_ECO_BUILD)))
# the reset path ECO on the compact database; its views keep the name
# bejar_cvk_compact
LEVEL := compact_eco
REVISION_START := $(COMPACT_BUILD)
REVISION_FLOORPLAN := $(COMPACT_BUILD)
LEVEL_TARGETS := flow/targets_compact.tcl
HANDOFF_NAME := $(DESIGN)_compact
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
REVISION_OWN_CHECKS := unchanged-share renamed-gds
else ifeq ($(abspath $(BUILD)),$(abspath $(LP_BUILD)))
# the idle power derivative: the compact revision's design with clock gates
# on the host-written hclk registers, built from synthesis on in the compact
# outline and floorplan, with the updated kit; its own idle power targets
LEVEL := lp
export HRST_BUDGET := ahb
DESIGN_JSON = design_lp.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_lp.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT := flow/compact_floorplan.tcl
HOLD_MARGIN := 15
HOLD_ECO_AIM := 12.5
LEVEL_TARGETS := flow/targets_compact.tcl
OTHER_BUILD := build/$(DESIGN)
HANDOFF_NAME := $(DESIGN)_lp
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_lp/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 14.535
FINAL_PICTURE := doc/images/lp_layout.png
PICTURE_HIGHLIGHT := *.u_gate*.u_cell
JUDGE_PICTURE := doc/images/lp_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(LP_B0_BUILD)))
# the base B0 of the idle power derivative: the derivative's synthesized
# netlist, outline, floorplan and kit, laid out again with spare cells
# placed after global placement (plan, section "Metal-only revision
# (release 1.5)"); its views carry the derivative's cell name
LEVEL := lp_b0
EQUIV_STAGES := 7_place final
export HRST_BUDGET := ahb
DESIGN_JSON = design_lp.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_b0.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
SYNTH_NETLIST := $(LP_BUILD)/1_synth.v
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT := flow/compact_floorplan.tcl
GLOBAL_PLACE_SCRIPT := flow/global_place_spares.tcl
GLOBAL_PLACE_EXTRA := flow/global_place_spares.tcl flow/spares.tcl scripts/spare_groups.py
HOLD_MARGIN := 15
HOLD_ECO_AIM := 12.5
LEVEL_TARGETS := flow/targets_compact.tcl
OTHER_BUILD := build/$(DESIGN)
HANDOFF_NAME := $(DESIGN)_lp
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_lp_b0/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 14.535
FINAL_PICTURE := doc/images/lp_b0_layout.png
PICTURE_HIGHLIGHT := spare_*
JUDGE_PICTURE := doc/images/lp_b0_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(LP_B1_BUILD)))
# the metal-only revision B1 of the base B0: the key field change mapped
# onto the base's spares and routed on M2 to M4 by the stages of
# flow/metal_eco.mk; the revision's RTL is synthesized for equivalence only
LEVEL := lp_b1
export HRST_BUDGET := ahb
DESIGN_JSON = design_lp_b1.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_b1.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
METAL_ECO_START := $(LP_B0_BUILD)
HOLD_MARGIN := 15
LEVEL_TARGETS := flow/targets_compact.tcl
HANDOFF_NAME := $(DESIGN)_lp
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_lp_b1/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 14.535
FINAL_PICTURE := doc/images/lp_b1_layout.png
PICTURE_HIGHLIGHT := spare_*
EQUIV_STAGES := 1_synth final
OWN_PLUSARGS := +cleared_fields
OWN_FLOORPLAN_DEF := $(LP_B0_BUILD)/2_floorplan.def
else ifeq ($(abspath $(BUILD)),$(abspath $(LP_C0_BASE_BUILD)))
# the revision C0's layout of release 1.6, the start database of C0's ECO:
# the revision B1's synthesized netlist laid out anew in the base's
# floorplan with its spare plan, eight single-clock scan chains ordered
# again after the tree, and hold cells in the hold repair (plan, section
# "Scan and hold recovery, revision C0 (release 1.6)")
LEVEL := lp_c0_base
EQUIV_STAGES := 7_place final
DESIGN_JSON = design_lp_b1.json
SYNTH_NETLIST := $(LP_B1_BUILD)/1_synth.v
export HRST_BUDGET := ahb
export SCAN_MAP := c0
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT := flow/compact_floorplan.tcl
SEED_BUILD := $(LP_B0_BUILD)
GLOBAL_PLACE_SCRIPT := flow/global_place_seeded.tcl
GLOBAL_PLACE_EXTRA := flow/global_place_seeded.tcl flow/spares.tcl scripts/spare_groups.py $(BUILD)/5_seed.tsv
CLOCK_TRUNK_SLVT := hclk
SCAN_STITCH_SCRIPT := flow/scan_stitch_chains.tcl
SCAN_CHAINS := flow/chains_c0.tcl
SCAN_WINDOW := 6
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_MARGIN := 12
HOLD_MARGIN_SI := 12.5
HOLD_ECO_AIM := 10
HOLD_ECO_CELL := HB1xp67_ASAP7_75t_R
LEVEL_TARGETS := flow/targets_compact.tcl
OTHER_BUILD := build/$(DESIGN)
HANDOFF_NAME := $(DESIGN)_lp
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 13.795
OWN_PLUSARGS := +cleared_fields
JUDGE_PICTURE := doc/images/lp_c0_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(LP_C0_BUILD)))
# the all-layer revision C0 with the handshake mends: the revision's
# mended RTL synthesized, and copied into C0's layout of release 1.6 by the
# ECO's stages (flow/feco.mk), so that its scan chains, clock trees, hold
# cells and spares stay (plan, sections "Scan and hold recovery, revision
# C0 (release 1.6)" and "Handshake mends (release 1.8)"); its views carry
# the derivative's cell name
LEVEL := lp_c0
REVISION_START := $(LP_C0_BASE_BUILD)
FECO_POINTS := eco/handshakes_lp.points
FECO_HOLD_AIM := 10
DESIGN_JSON = design_lp_c0.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_c0.toml
SIGNOFF_REPORT := build/signoff/$(DESIGN)_lp_c0/report.json
export HRST_BUDGET := ahb
export SCAN_MAP := c0
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
SCAN_CHAINS := flow/chains_c0.tcl
LEVEL_TARGETS := flow/targets_compact.tcl
OTHER_BUILD := build/$(DESIGN)
HANDOFF_NAME := $(DESIGN)_lp
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_FLOORPLAN_DEF := $(LP_C0_BASE_BUILD)/2_floorplan.def
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 13.795
OWN_PLUSARGS := +cleared_fields
FINAL_PICTURE := doc/images/lp_c0_layout.png
PICTURE_HIGHLIGHT := spare_*
else ifeq ($(abspath $(BUILD)),$(abspath $(M32_BASE_BUILD)))
# the derivative's layout of release 1.7, the start database of its ECO:
# C0's RTL of release 1.6 with the lattice patch, synthesized and laid out
# in C0's outline with C0's pins, two macros a bank across one pin channel
# (plan, section "Lattice in 32-bit macros, derivative bejar_cvk_m32
# (release 1.7)")
LEVEL := m32
DESIGN_JSON = design_m32_base.json
export HRST_BUDGET := ahb
export SCAN_MAP := c0
export LATTICE_MACRO := fakeram7_256x32
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT := flow/m32_floorplan.tcl
MACRO_STRAP_PITCH := 1.35
GLOBAL_PLACE_SCRIPT := flow/global_place_spares.tcl
GLOBAL_PLACE_EXTRA := flow/global_place_spares.tcl flow/spares.tcl scripts/spare_groups.py
SCAN_STITCH_SCRIPT := flow/scan_stitch_chains.tcl
SCAN_CHAINS := flow/chains_c0.tcl
SCAN_WINDOW := 6
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_MARGIN := 12
HOLD_MARGIN_SI := 12.5
HOLD_ECO_AIM := 10
HOLD_ECO_CELL := HB1xp67_ASAP7_75t_R
HOLD_ECO_REMOVE := 1
HOLD_ECO_PORT_AIM := 12.5
LEVEL_TARGETS := flow/targets_m32.tcl
OTHER_BUILD := $(LP_C0_BUILD)
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 13.795
JUDGE_PICTURE := doc/images/m32_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(M32_BUILD)))
# the derivative with the handshake mends: its mended RTL synthesized, and
# copied into its layout of release 1.7 by the ECO's stages (flow/feco.mk),
# so that its floorplan, placement, clock trees, hold cells and spares stay
# (plan, section "Handshake mends (release 1.8)")
LEVEL := m32
REVISION_START := $(M32_BASE_BUILD)
FECO_POINTS := eco/handshakes_lp.points
FECO_HOLD_AIM := 10
export HRST_BUDGET := ahb
export SCAN_MAP := c0
export LATTICE_MACRO := fakeram7_256x32
DESIGN_JSON = design_m32.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_m32.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
SCAN_CHAINS := flow/chains_c0.tcl
LEVEL_TARGETS := flow/targets_m32.tcl
OTHER_BUILD := $(LP_C0_BUILD)
HANDOFF_NAME := $(DESIGN)_m32
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
HANDOFF_UNCONDITIONED_SHIFT := 1
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_m32/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds derate
IDLE_MAX_MW := 1.39
IDLE_MAX_PCT := 10
WORKLOAD_MAX_MW := 13.795
OWN_PLUSARGS := +cleared_fields
FINAL_PICTURE := doc/images/m32_layout.png
PICTURE_HIGHLIGHT := *.u_macro
OWN_FLOORPLAN_DEF := $(M32_BASE_BUILD)/2_floorplan.def
else ifeq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
# the fast speed grade: vclk at 841 ps, the release 1.0 outline, the
# updated kit from synthesis on, and the grade's own RTL. SPEED_GRADE sets
# the SDC's clocks for synthesis, the layout and the own checks.
LEVEL := fast
export SPEED_GRADE := fast
export HRST_BUDGET := ahb
DESIGN_JSON = design_fast.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
HOLD_MARGIN := 15
LEVEL_TARGETS := flow/targets_fast.tcl
OTHER_BUILD := $(COMPACT_BUILD)
HANDOFF_NAME := $(DESIGN)_fast
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_fast/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_PLUSARGS := +period_ns=0.841
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
FINAL_PICTURE := doc/images/fast_layout.png
JUDGE_PICTURE := doc/images/fast_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(COMPACT_BUILD)))
LEVEL := compact
SIGNOFF_CONFIG := signoff/$(DESIGN)_compact.toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
FLOORPLAN_SCRIPT := flow/compact_floorplan.tcl
HOLD_MARGIN := 15
LEVEL_TARGETS := flow/targets_compact.tcl
OTHER_BUILD := build/$(DESIGN)
# the hand-off views carry the derivative's name and are timed and drawn
# with the updated kit, as sign-off judges the level
HANDOFF_NAME := $(DESIGN)_compact
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
TIMED_VIEWS := $(BUILD)/views
TIMED_NAME := $(HANDOFF_NAME)
SIGNOFF_REPORT := build/signoff/$(DESIGN)_compact/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing renamed-gds
FINAL_PICTURE := doc/images/compact_layout.png
JUDGE_PICTURE := doc/images/compact_congestion.png
else ifeq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
LEVEL := eco
LEVEL_TARGETS := flow/targets.tcl
else
LEVEL := frozen
LEVEL_TARGETS := flow/targets.tcl
OTHER_BUILD := $(COMPACT_BUILD)
endif

# the lattice macro of every level but the derivative with sixteen macros,
# set here too because a make of another level may start from its recipes
ifneq ($(LEVEL),m32)
LATTICE_MACRO := fakeram_256x64
endif

# settings that both reset path ECO revisions share: standard grade, hrst_n
# at the AHB budget, the updated kit, sign-off's report of the level
ifneq ($(filter $(LEVEL),eco2 compact_eco),)
export HRST_BUDGET := ahb
DESIGN_JSON = design_mended.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(LEVEL).toml
SYNTH_LIB_DIR := $(KIT_DIR)/lib
LAYOUT_KIT := $(KIT_DIR)
HANDOFF_LIB_DIR := $(KIT_DIR)/lib
HANDOFF_LEF_DIR := $(KIT_DIR)/lef
SIGNOFF_REPORT := build/signoff/$(DESIGN)_$(LEVEL)/report.json
OWN_LIB_DIR := $(KIT_DIR)/lib
OWN_FLOORPLAN_DEF := $(REVISION_FLOORPLAN)/2_floorplan.def
OWN_FROZEN_DEF := $(REVISION_START)/final.def
OWN_SECOND_FROZEN_DEF := build/$(DESIGN)/final.def
OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing $(REVISION_OWN_CHECKS)
HANDOFF_UNCONDITIONED_SHIFT := 1
FINAL_PICTURE := doc/images/$(LEVEL)_layout.png
PICTURE_HIGHLIGHT := feco_*
endif

# A make that takes the ECO folder as its BUILD writes the ECO's hand-off
# SDC files and runs its own checks. It reads no layout rules, since these
# would build the frozen flow again into the ECO folder.
include flow/kit.mk
ifneq ($(LEVEL),eco)
include flow/layout.mk
endif
ifeq ($(LEVEL),$(filter $(LEVEL),frozen eco))
include flow/eco.mk
endif
include flow/handoff.mk
include scripts/own_checks.mk

# synthesis
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILE) $(SYNTH_FILES) $(SIGNOFF_HOME)/sdc.tcl \
  $(if $(SYNTH_LIB_DIR),$(KIT_LIBS_SS) $(KIT_MACRO_LIB))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST).sha256: $(SYNTH_INPUTS) FORCE
	$(call update_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_CMD)$(if $(SYNTH_LIB_DIR), $(SYNTH_LIB_DIR))$(if $(SPEED_GRADE), SPEED_GRADE=$(SPEED_GRADE))$(if $(HRST_BUDGET), HRST_BUDGET=$(HRST_BUDGET))$(if $(filter-out fakeram_256x64,$(LATTICE_MACRO)), LATTICE_MACRO=$(LATTICE_MACRO)))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	$(synth_recipe)

# equivalence of the latest netlist of the flow with the RTL
# The placed netlist is taken as it stands once it exists, so that this
# target never starts the layout.
EQUIV_NETLIST := $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_RESULT := $(BUILD)/equiv.txt
EQUIV_INPUTS := $(RTL_FILES) $(SYNTH_NETLIST) $(EQUIV_FILES)

equiv: $(EQUIV_RESULT)
	@cat $<

$(EQUIV_RESULT).sha256: $(EQUIV_INPUTS) FORCE
	$(call update_stamp,$(sort $(EQUIV_INPUTS) $(EQUIV_NETLIST)),$(EQUIV_VERSION))

$(EQUIV_RESULT): $(EQUIV_RESULT).sha256
	$(equiv_recipe)

# equivalence of each netlist of the flow with the RTL: synthesized, placed
# and final
EQUIV_STAGES ?= $(if $(REVISION_START),1_synth final,1_synth 7_place final)
.PHONY: equiv-each

equiv-each: $(FINAL_DEF)
	for stage in $(EQUIV_STAGES); do \
	  $(MAKE) equiv EQUIV_NETLIST=$(BUILD)/$$stage.v EQUIV_RESULT=$(BUILD)/equiv_$$stage.txt || exit 1; \
	done

# placement is the layout flow's, which names the placed DEF and netlist
place: $(PLACED_DEF)

# constraints and taps on the placed design
EARLY_INPUT ?= $(PLACED_DEF)

early: $(EARLY_INPUT)
	$(if $(EARLY_INPUT),,$(error no placed DEF is named for the early sign-off run))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# the whole sign-off of the seven levels: the frozen layout, the ECO on it,
# the compact derivative, the fast speed grade, the two reset path ECO
# revisions and the idle power derivative bejar_cvk_lp
# Every step runs even when an earlier one misses, so that one run reports
# every miss; each miss is written to a list, which fails the target at the
# end. Each step is a line of its own, so that make -n prints the builds and
# the sign-off runs instead of starting them. The levels are independent
# once built: make -j 2 signoff runs two levels' sign-off side by side, each
# on NUM_CORES threads.
.PHONY: signoff signoff-start signoff-builds own-checks-eco compact own-checks-compact fast own-checks-fast \
  eco2 own-checks-eco2 compact-eco own-checks-compact-eco lp own-checks-lp lp-b0 own-checks-lp-b0 lp-b1 own-checks-lp-b1 \
  lp-c0 own-checks-lp-c0 m32 own-checks-m32
SIGNOFF_FLAGS ?=
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
COMPACT_ECO_CONFIG := signoff/$(DESIGN)_compact_eco.toml
LP_CONFIG := signoff/$(DESIGN)_lp.toml
LP_B0_CONFIG := signoff/$(DESIGN)_lp_b0.toml
LP_B1_CONFIG := signoff/$(DESIGN)_lp_b1.toml
LP_C0_CONFIG := signoff/$(DESIGN)_lp_c0.toml
M32_CONFIG := signoff/$(DESIGN)_m32.toml
ECO_OWN_CHECKS := scan-shift x-after-reset slvt-share idle-power outline kit-ban handoff-timing unchanged-share
ECO_OWN_SETTINGS = BUILD=$(ECO_BUILD) OWN_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def OWN_FROZEN_DEF=$(BUILD)/final.def \
  OWN_LIB_DIR=$(KIT_DIR)/lib OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_HANDOFF_SETTINGS)
SIGNOFF_MISSES := build/signoff_misses.txt
SIGNOFF_LEVELS := frozen eco compact fast eco2 compact-eco lp lp-b0 lp-b1 lp-c0 m32

signoff-start:
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)

signoff-builds: signoff-start
	$(MAKE) $(SYNTH_NETLIST) $(FINAL_GDS) handoff eco eco-handoff || echo "frozen and ECO build" >> $(SIGNOFF_MISSES)
	$(MAKE) compact || echo "compact build" >> $(SIGNOFF_MISSES)
	$(MAKE) fast || echo "fast build" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2 || echo "eco2 build" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-eco || echo "compact_eco build" >> $(SIGNOFF_MISSES)
	$(MAKE) lp || echo "lp build" >> $(SIGNOFF_MISSES)
	$(MAKE) lp-b0 || echo "lp_b0 build" >> $(SIGNOFF_MISSES)
	$(MAKE) lp-b1 || echo "lp_b1 build" >> $(SIGNOFF_MISSES)
	$(MAKE) lp-c0 || echo "lp_c0 build" >> $(SIGNOFF_MISSES)
	$(MAKE) m32 || echo "m32 build" >> $(SIGNOFF_MISSES)

signoff-frozen: signoff-builds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(SIGNOFF_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks || echo "own checks of $(DESIGN)" >> $(SIGNOFF_MISSES)

signoff-eco: signoff-builds
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(ECO_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-eco || echo "own checks of $(DESIGN)_eco" >> $(SIGNOFF_MISSES)

signoff-compact: signoff-builds
	signoff run $(COMPACT_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(COMPACT_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-compact || echo "own checks of $(DESIGN)_compact" >> $(SIGNOFF_MISSES)

signoff-fast: signoff-builds
	signoff run $(FAST_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(FAST_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-fast || echo "own checks of $(DESIGN)_fast" >> $(SIGNOFF_MISSES)

signoff-eco2: signoff-builds
	signoff run $(ECO2_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(ECO2_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-eco2 || echo "own checks of $(DESIGN)_eco2" >> $(SIGNOFF_MISSES)

signoff-compact-eco: signoff-builds
	signoff run $(COMPACT_ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(COMPACT_ECO_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-compact-eco || echo "own checks of $(DESIGN)_compact_eco" >> $(SIGNOFF_MISSES)

signoff-lp: signoff-builds
	signoff run $(LP_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(LP_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-lp || echo "own checks of $(DESIGN)_lp" >> $(SIGNOFF_MISSES)

signoff-lp-b0: signoff-builds
	signoff run $(LP_B0_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(LP_B0_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-lp-b0 || echo "own checks of $(DESIGN)_lp_b0" >> $(SIGNOFF_MISSES)

signoff-lp-b1: signoff-builds
	signoff run $(LP_B1_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(LP_B1_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-lp-b1 || echo "own checks of $(DESIGN)_lp_b1" >> $(SIGNOFF_MISSES)

signoff-lp-c0: signoff-builds
	signoff run $(LP_C0_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(LP_C0_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-lp-c0 || echo "own checks of $(DESIGN)_lp_c0" >> $(SIGNOFF_MISSES)

signoff-m32: signoff-builds
	signoff run $(M32_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "sign-off of $(M32_CONFIG)" >> $(SIGNOFF_MISSES)
	$(MAKE) own-checks-m32 || echo "own checks of $(DESIGN)_m32" >> $(SIGNOFF_MISSES)

signoff-released: signoff-builds
	$(MAKE) released-unchanged || echo "released levels rebuilt unchanged" >> $(SIGNOFF_MISSES)

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-released
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff missed:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "make signoff: every step passed"

# the superseded levels' databases rebuild unchanged: the frozen and ECO
# final DEFs against the sums of release 1.0, the compact one against those
# of 1.1, the idle power derivative's against that of 1.4, the base and its
# metal-only revision against those of 1.5, each built after its start
# database, and the layouts of C0 and of the derivative with 32-bit macros
# that are the start databases of their ECOs, against the sums of 1.6 and
# 1.7; the levels of release 1.8 (fast, eco2,
# compact_eco, lp_c0, m32) are new, their sums in runs/release-1.8.sha256
.PHONY: released-unchanged released-unchanged-bad
RELEASED_SUMS := runs/release-1.0.sha256 runs/release-1.1.sha256 runs/release-1.4.sha256 runs/release-1.5.sha256
RELEASED_LEVELS := $(DESIGN) $(DESIGN)_eco $(DESIGN)_compact $(DESIGN)_lp $(DESIGN)_lp_b0 $(DESIGN)_lp_b1

released-unchanged: $(FINAL_DEF) $(ECO_BUILD)/final.def
	$(MAKE) BUILD=$(COMPACT_BUILD) final
	$(MAKE) BUILD=$(LP_BUILD) final
	$(MAKE) BUILD=$(LP_B0_BUILD) final
	$(MAKE) BUILD=$(LP_B1_BUILD) final
	@[ "$$(cat $(RELEASED_SUMS) | grep -v '^#' | awk '{print $$2}' | sort | tr '\n' ' ')" = \
	  "$$(for level in $(RELEASED_LEVELS); do echo build/$$level/final.def; done | sort | tr '\n' ' ')" ] \
	  || { echo "the sums do not name exactly the superseded levels"; exit 1; }
	cat $(RELEASED_SUMS) | grep -v '^#' | sha256sum -c
	$(MAKE) BUILD=$(LP_C0_BASE_BUILD) final
	grep -v '^#' runs/release-1.6.sha256 | sed 's|build/$(DESIGN)_lp_c0/|$(LP_C0_BASE_BUILD)/|' | sha256sum -c
	$(MAKE) BUILD=$(M32_BASE_BUILD) final
	grep -v '^#' runs/release-1.7.sha256 | sed 's|build/$(DESIGN)_m32/|$(M32_BASE_BUILD)/|' | sha256sum -c

# the check must fail when another level's DEF stands in place of a
# released one
RELEASED_BAD_DIR := build/released_bad

released-unchanged-bad:
	@rm -rf $(RELEASED_BAD_DIR) && mkdir -p $(RELEASED_BAD_DIR)/$(COMPACT_BUILD) $(RELEASED_BAD_DIR)/$(LP_BUILD)
	cp $(LP_BUILD)/final.def $(RELEASED_BAD_DIR)/$(COMPACT_BUILD)/final.def
	cp $(COMPACT_BUILD)/final.def $(RELEASED_BAD_DIR)/$(LP_BUILD)/final.def
	@for level in $(COMPACT_BUILD) $(LP_BUILD); do \
	  if (cd $(RELEASED_BAD_DIR) && grep -h "$$level/final.def" $(addprefix $(CURDIR)/,$(RELEASED_SUMS)) \
	    | sha256sum -c) > $(RELEASED_BAD_DIR)/check.log 2>&1; then \
	    cat $(RELEASED_BAD_DIR)/check.log; echo "the check passed another level's DEF as $$level"; exit 1; fi; \
	  cat $(RELEASED_BAD_DIR)/check.log; \
	  grep -q "^$$level/final.def: FAILED$$" $(RELEASED_BAD_DIR)/check.log || exit 1; \
	done
	@echo "the released-unchanged check failed the idle power derivative's DEF as the compact one and the compact DEF as the derivative's, as it should"

own-checks-eco:
	$(MAKE) own-checks $(ECO_OWN_SETTINGS)

# the compact derivative, from synthesis on the updated kit to its views
compact:
	$(MAKE) BUILD=$(COMPACT_BUILD) synth final handoff

own-checks-compact:
	$(MAKE) own-checks BUILD=$(COMPACT_BUILD)

# the fast speed grade, from synthesis on the updated kit to its views
fast:
	$(MAKE) BUILD=$(FAST_BUILD) synth final handoff equiv-each

own-checks-fast:
	$(MAKE) own-checks BUILD=$(FAST_BUILD)

# the reset path ECO revisions, from synthesis of the patched RTL through
# the ECO's stages on the routed start databases to their views; each
# builds its start database first, which is done if it stands
eco2:
	$(MAKE) eco
	$(MAKE) BUILD=$(ECO2_BUILD) synth final handoff equiv-each

own-checks-eco2:
	$(MAKE) own-checks BUILD=$(ECO2_BUILD)

compact-eco:
	$(MAKE) BUILD=$(COMPACT_BUILD) final
	$(MAKE) BUILD=$(COMPACT_ECO_BUILD) synth final handoff equiv-each

own-checks-compact-eco:
	$(MAKE) own-checks BUILD=$(COMPACT_ECO_BUILD)

# the idle power derivative, from synthesis of its RTL on the updated kit
# to its views
lp:
	$(MAKE) BUILD=$(LP_BUILD) synth final handoff equiv-each

own-checks-lp:
	@failed=; \
	$(MAKE) own-checks BUILD=$(LP_BUILD) || failed="$$failed own-checks"; \
	$(MAKE) clock-arrival BUILD=$(LP_BUILD) || failed="$$failed clock-arrival"; \
	if [ -n "$$failed" ]; then echo "own checks of the derivative failed:$$failed"; exit 1; fi

# the base B0 with spare cells: the derivative's synthesized netlist laid
# out again to its views
lp-b0:
	$(MAKE) BUILD=$(LP_BUILD) synth
	$(MAKE) BUILD=$(LP_B0_BUILD) final handoff equiv-each

own-checks-lp-b0:
	@failed=; \
	$(MAKE) own-checks BUILD=$(LP_B0_BUILD) || failed="$$failed own-checks"; \
	$(MAKE) clock-arrival BUILD=$(LP_B0_BUILD) || failed="$$failed clock-arrival"; \
	$(MAKE) hold-buffer-table BUILD=$(LP_B0_BUILD) || failed="$$failed hold-buffer-table"; \
	if [ -n "$$failed" ]; then echo "own checks of the base failed:$$failed"; exit 1; fi

# the metal-only revision B1: synthesis of the revision's RTL for
# equivalence, the metal-only ECO on the routed base, its views, and the
# table of the layers that changed against the base's GDS, with that
# table's failing input and the unknowns-after-reset check's for the fields
lp-b1:
	$(MAKE) lp-b0
	$(MAKE) BUILD=$(LP_B1_BUILD) synth final handoff equiv-each

own-checks-lp-b1:
	@failed=; \
	$(MAKE) own-checks BUILD=$(LP_B1_BUILD) || failed="$$failed own-checks"; \
	$(MAKE) clock-arrival BUILD=$(LP_B1_BUILD) || failed="$$failed clock-arrival"; \
	$(MAKE) clock-arrival-bad BUILD=$(LP_B1_BUILD) || failed="$$failed clock-arrival-bad"; \
	$(MAKE) key-paths BUILD=$(LP_B1_BUILD) || failed="$$failed key-paths"; \
	$(MAKE) gds-layer-diff || failed="$$failed gds-layer-diff"; \
	$(MAKE) gds-layer-diff-bad || failed="$$failed gds-layer-diff-bad"; \
	$(MAKE) x-after-reset-fields-bad || failed="$$failed x-after-reset-fields-bad"; \
	if [ -n "$$failed" ]; then echo "own checks of the revision failed:$$failed"; exit 1; fi

# the all-layer revision C0: its layout of release 1.6 from B1's netlist,
# then the revision's RTL with the handshake mends, synthesized and copied
# into that layout by the ECO's stages, to its views; the layout check and
# its failing input read the placement of release 1.6's layout, which the
# ECO keeps; its own checks add the chain table's failing
# inputs on the netlist and the placement, the layout check, the clock
# arrival against the base's with its failing input, the hold buffer table,
# the key paths and the port arcs against B1
lp-c0:
	$(MAKE) lp-b0
	$(MAKE) BUILD=$(LP_B1_BUILD) synth
	$(MAKE) BUILD=$(LP_C0_BASE_BUILD) final
	$(MAKE) BUILD=$(LP_C0_BUILD) synth final handoff equiv-each

own-checks-lp-c0:
	@failed=; \
	$(MAKE) own-checks BUILD=$(LP_C0_BUILD) || failed="$$failed own-checks"; \
	$(MAKE) own-selftest-scan-chains BUILD=$(LP_C0_BUILD) || failed="$$failed own-selftest-scan-chains"; \
	$(MAKE) layout-check BUILD=$(LP_C0_BASE_BUILD) || failed="$$failed layout-check"; \
	$(MAKE) layout-check-chains-bad BUILD=$(LP_C0_BASE_BUILD) || failed="$$failed layout-check-chains-bad"; \
	$(MAKE) clock-arrival BUILD=$(LP_C0_BUILD) || failed="$$failed clock-arrival"; \
	$(MAKE) clock-arrival-dropin BUILD=$(LP_C0_BUILD) ARRIVAL_REFERENCE=$(LP_B0_BUILD) || failed="$$failed clock-arrival-dropin"; \
	$(MAKE) clock-arrival-dropin-bad BUILD=$(LP_C0_BUILD) ARRIVAL_REFERENCE=$(LP_B0_BUILD) || failed="$$failed clock-arrival-dropin-bad"; \
	$(MAKE) hold-buffer-table BUILD=$(LP_C0_BUILD) || failed="$$failed hold-buffer-table"; \
	$(MAKE) key-paths BUILD=$(LP_C0_BUILD) || failed="$$failed key-paths"; \
	$(MAKE) views-diff BUILD=$(LP_C0_BUILD) || failed="$$failed views-diff"; \
	$(MAKE) views-diff-bad BUILD=$(LP_C0_BUILD) || failed="$$failed views-diff-bad"; \
	if [ -n "$$failed" ]; then echo "own checks of the revision C0 failed:$$failed"; exit 1; fi

# the derivative with sixteen 32-bit macros: its layout of release 1.7,
# then its RTL with the handshake mends synthesized and copied into that
# layout by the ECO's stages, after C0, whose final layout holds the pins
# and outline that sign-off compares; its layout check and SLVT breakdown
# read the layout of release 1.7; its own checks add the chain table's failing input,
# the hold buffer table, the key paths, the port arcs against C0's views,
# the macro enables and the derate check with their failing inputs
m32:
	$(MAKE) lp-c0
	$(MAKE) BUILD=$(M32_BASE_BUILD) final
	$(MAKE) BUILD=$(M32_BUILD) synth final handoff equiv-each

M32_OWN_ENABLES = M32_ENABLE_FILES="rtl/cvk_pkg.sv $(M32_BUILD)/final.v" \
  M32_ENABLE_MODELS="$(M32_BUILD)/own/cells.v tb/models/ICGx2_ASAP7_75t_L.sv" MACRO_ENABLES_DIR=$(M32_BUILD)/own/enables

own-checks-m32:
	@failed=; \
	$(MAKE) own-checks BUILD=$(M32_BUILD) || failed="$$failed own-checks"; \
	$(MAKE) own-selftest-derate BUILD=$(M32_BUILD) || failed="$$failed own-selftest-derate"; \
	$(MAKE) own-selftest-scan-chains BUILD=$(M32_BUILD) || failed="$$failed own-selftest-scan-chains"; \
	$(MAKE) macro-enables $(M32_OWN_ENABLES) || failed="$$failed macro-enables"; \
	$(MAKE) macro-enables-c0 || failed="$$failed macro-enables-c0"; \
	$(MAKE) macro-enables-bad || failed="$$failed macro-enables-bad"; \
	$(MAKE) lattice-bench || failed="$$failed lattice-bench"; \
	$(MAKE) lattice-bench-bad || failed="$$failed lattice-bench-bad"; \
	$(MAKE) m32-rtl-equiv || failed="$$failed m32-rtl-equiv"; \
	$(MAKE) m32-rtl-equiv-bad || failed="$$failed m32-rtl-equiv-bad"; \
	$(MAKE) layout-check BUILD=$(M32_BASE_BUILD) || failed="$$failed layout-check"; \
	$(MAKE) layout-check-bad BUILD=$(M32_BASE_BUILD) || failed="$$failed layout-check-bad"; \
	$(MAKE) layout-check-supplies-bad BUILD=$(M32_BASE_BUILD) || failed="$$failed layout-check-supplies-bad"; \
	$(MAKE) slvt-breakdown BUILD=$(M32_BASE_BUILD) SLVT_REFERENCE=$(LP_C0_BASE_BUILD) || failed="$$failed slvt-breakdown"; \
	$(MAKE) hold-buffer-table BUILD=$(M32_BUILD) || failed="$$failed hold-buffer-table"; \
	$(MAKE) key-paths BUILD=$(M32_BUILD) || failed="$$failed key-paths"; \
	$(MAKE) views-diff BUILD=$(M32_BUILD) VIEWS_REFERENCE=$(LP_C0_BUILD) VIEWS_REFERENCE_NAME=$(DESIGN)_lp || failed="$$failed views-diff"; \
	$(MAKE) views-diff-bad BUILD=$(M32_BUILD) VIEWS_REFERENCE=$(LP_C0_BUILD) VIEWS_REFERENCE_NAME=$(DESIGN)_lp || failed="$$failed views-diff-bad"; \
	if [ -n "$$failed" ]; then echo "own checks of the derivative with sixteen macros failed:$$failed"; exit 1; fi

# The copies are written only when the patch applies exactly: no fuzz, no
# offset, every hunk taken.
.PHONY: patched-rtl patch-applies patch-applies-bad
patched-rtl: $(PATCHED_RTL)

$(PATCHED_RTL) &: $(PATCH_FILE) $(addprefix rtl/,$(PATCHED_UNITS))
	@mkdir -p $(dir $(PATCHED_DIR))
	@$(call apply_patch,$(PATCHED_DIR).work,$(PATCH_FILE)) > $(PATCHED_DIR).log 2>&1 \
	  || { cat $(PATCHED_DIR).log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' $(PATCHED_DIR).log; then echo "the patch did not apply exactly"; exit 1; fi
	@mkdir -p $(PATCHED_DIR) && cp $(PATCHED_DIR).work/rtl/*.sv $(PATCHED_DIR)/ && rm -rf $(PATCHED_DIR).work
	@echo "patched RTL: $(PATCHED_RTL)"

# the patch applied to a clean copy of the released units, and the copies
# differing from the released units only where the patch says
patch-applies: $(PATCHED_RTL)
	@diff -q rtl/cvk_ahb_regs.sv $(PATCHED_DIR)/cvk_ahb_regs.sv > /dev/null && { echo "cvk_ahb_regs unchanged"; exit 1; } || true
	@diff -q rtl/cvk_lattice_queue.sv $(PATCHED_DIR)/cvk_lattice_queue.sv > /dev/null && { echo "cvk_lattice_queue unchanged"; exit 1; } || true
	@rm -rf build/patch_check && $(call apply_patch,build/patch_check,$(PATCH_FILE)) > build/patch_check.log 2>&1 \
	  || { cat build/patch_check.log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' build/patch_check.log; then echo "the patch did not apply exactly"; exit 1; fi
	@cmp build/patch_check/rtl/cvk_ahb_regs.sv $(PATCHED_DIR)/cvk_ahb_regs.sv
	@cmp build/patch_check/rtl/cvk_lattice_queue.sv $(PATCHED_DIR)/cvk_lattice_queue.sv
	@echo "the patch applies exactly to a clean copy of the released units"

# the same check on a copy of the units in which a line that the patch
# changes has been edited: the patch must be refused
patch-applies-bad:
	@rm -rf build/patch_bad && mkdir -p build/patch_bad/rtl && cp $(addprefix rtl/,$(PATCHED_UNITS)) build/patch_bad/rtl/
	@sed -i 's/assign queue_full     = queue_free == 4.d0;/assign queue_full     = (queue_free == 4'"'"'d0);/' build/patch_bad/rtl/cvk_ahb_regs.sv
	@! cmp -s build/patch_bad/rtl/cvk_ahb_regs.sv rtl/cvk_ahb_regs.sv || { echo "the bad copy was not edited"; exit 1; }
	@if patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/patch_bad < $(PATCH_FILE) > build/patch_bad.log 2>&1 \
	  && ! grep -Eqi 'offset|fuzz|fail|reject' build/patch_bad.log; then \
	  cat build/patch_bad.log; echo "the patch applied to an edited copy"; exit 1; fi
	@cat build/patch_bad.log
	@echo "the patch was refused on an edited copy, as it should be"

# the idle power derivative's RTL: the clock gate patch, applied after the
# reset path patch to a copy of the patched units and of the top, so that
# no released netlist can change (plan, section "Idle power recovery
# (release 1.4)")
LP_PATCH_FILE := eco/hclk_gating.patch
LP_DIR := build/rtl_lp
LP_UNITS := bejar_cvk.sv cvk_ahb_regs.sv cvk_lattice_queue.sv
LP_RTL := $(addprefix $(LP_DIR)/,$(LP_UNITS))
LP_SOURCES := rtl/bejar_cvk.sv $(PATCHED_RTL)
apply_lp_patch = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(LP_SOURCES) $(1)/rtl/ \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2)
.PHONY: lp-rtl lp-patch-applies lp-patch-applies-bad
lp-rtl: $(LP_RTL)

$(LP_RTL) &: $(LP_PATCH_FILE) $(LP_SOURCES)
	@mkdir -p $(dir $(LP_DIR))
	@$(call apply_lp_patch,$(LP_DIR).work,$(LP_PATCH_FILE)) > $(LP_DIR).log 2>&1 \
	  || { cat $(LP_DIR).log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' $(LP_DIR).log; then echo "the clock gate patch did not apply exactly"; exit 1; fi
	@mkdir -p $(LP_DIR) && cp $(LP_DIR).work/rtl/*.sv $(LP_DIR)/ && rm -rf $(LP_DIR).work
	@echo "derivative RTL: $(LP_RTL)"

# the clock gate patch applied to a clean copy of the patched units and
# the top, every unit changed
lp-patch-applies: $(LP_RTL)
	@for unit in $(LP_UNITS); do \
	  source=$$(echo $(LP_SOURCES) | tr ' ' '\n' | grep "/$$unit$$"); \
	  if cmp -s $$source $(LP_DIR)/$$unit; then echo "$$unit unchanged"; exit 1; fi; \
	done
	@rm -rf build/lp_patch_check && $(call apply_lp_patch,build/lp_patch_check,$(LP_PATCH_FILE)) > build/lp_patch_check.log 2>&1 \
	  || { cat build/lp_patch_check.log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' build/lp_patch_check.log; then echo "the clock gate patch did not apply exactly"; exit 1; fi
	@for unit in $(LP_UNITS); do cmp build/lp_patch_check/rtl/$$unit $(LP_DIR)/$$unit || exit 1; done
	@echo "the clock gate patch applies exactly to a clean copy of the patched units and the top"

# the same on a copy of the released units, without the reset path
# patch: the clock gate patch must be refused
lp-patch-applies-bad:
	@rm -rf build/lp_patch_bad && mkdir -p build/lp_patch_bad/rtl && cp rtl/bejar_cvk.sv $(addprefix rtl/,$(PATCHED_UNITS)) build/lp_patch_bad/rtl/
	@if patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/lp_patch_bad < $(LP_PATCH_FILE) > build/lp_patch_bad.log 2>&1 \
	  && ! grep -Eqi 'offset|fuzz|fail|reject' build/lp_patch_bad.log; then \
	  cat build/lp_patch_bad.log; echo "the clock gate patch applied to the released units"; exit 1; fi
	@cat build/lp_patch_bad.log
	@echo "the clock gate patch was refused on the released units, as it should be"

# the key outputs' worst setup at SS and hold at FF on a routed level, with
# the flow's constraints and the final parasitics
# port arcs of the level's timing views against another level's
# (VIEWS_REFERENCE), where they differ by more than 3 ps at SS or FF; the
# bad input is the abstract, which holds no arc
.PHONY: views-diff views-diff-bad
VIEWS_REFERENCE ?= $(LP_B1_BUILD)
VIEWS_REFERENCE_NAME ?= $(HANDOFF_NAME)
VIEWS_DIFF_DIR = $(BUILD)/views_diff

views-diff:
	@mkdir -p $(VIEWS_DIFF_DIR)
	@for corner in ss ff; do \
	  python3 scripts/lib_arc_diff.py $(VIEWS_REFERENCE)/views/$(VIEWS_REFERENCE_NAME)_$$corner.lib \
	    $(BUILD)/views/$(HANDOFF_NAME)_$$corner.lib 3 > $(VIEWS_DIFF_DIR)/$$corner.txt || exit 1; \
	  echo "$$corner: $$(head -n 1 $(VIEWS_DIFF_DIR)/$$corner.txt)"; \
	done

views-diff-bad:
	@mkdir -p $(VIEWS_DIFF_DIR)
	@if python3 scripts/lib_arc_diff.py $(VIEWS_REFERENCE)/views/$(VIEWS_REFERENCE_NAME)_ss.lib $(BUILD)/views/$(HANDOFF_NAME).lef 3 \
	  > $(VIEWS_DIFF_DIR)/bad.txt 2>&1; then cat $(VIEWS_DIFF_DIR)/bad.txt; echo "the views were compared with an abstract"; exit 1; fi
	@grep 'no timing arc read' $(VIEWS_DIFF_DIR)/bad.txt
	@echo "the view comparison failed the abstract as it should"

.PHONY: key-paths
key-paths: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/key_paths
	KEY_DB=$(BUILD)/final.odb KEY_SPEF=$(BUILD)/final.spef $(LAYOUT_ENV) $(PNR_CMD) scripts/key_paths.tcl \
	  > $(BUILD)/key_paths/key_paths.log 2>&1 || { tail -n 20 $(BUILD)/key_paths/key_paths.log; exit 1; }
	@grep '^key port' $(BUILD)/key_paths/key_paths.log | tee $(BUILD)/key_paths/key_paths.txt
	@[ $$(grep -c '^key port' $(BUILD)/key_paths/key_paths.txt) -eq 6 ] || { echo "key paths: not every port group was timed"; exit 1; }

# the spare cells of a base or revision, by group, with their state and
# the standard cells' distance to the nearest group; the table is committed
# under runs/
SPARE_TABLE ?= runs/$(notdir $(BUILD))_spares.tsv
.PHONY: spare-report
spare-report: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/spares
	SPARE_DB=$(BUILD)/final.odb SPARE_REPORT=$(SPARE_TABLE) \
	  SPARE_TITLE="generated by make spare-report BUILD=$(BUILD) (scripts/spare_report.tcl) from the level's final database" \
	  $(PNR_CMD) scripts/spare_report.tcl > $(BUILD)/spares/report.log 2>&1 || { tail -n 20 $(BUILD)/spares/report.log; exit 1; }
	@grep -E '^(spares|distance)' $(BUILD)/spares/report.log | tee $(BUILD)/spares/report.txt

# the metal-only revision's RTL: the key field patch, applied after the
# other two to a copy of the derivative's top (plan, section "Metal-only
# revision (release 1.5)")
B1_PATCH_FILE := eco/key_fields.patch
B1_DIR := build/rtl_lp_b1
B1_RTL := $(B1_DIR)/bejar_cvk.sv
B1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp_b1.json"))["files"]))')
apply_b1_patch = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/bejar_cvk.sv \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(B1_PATCH_FILE)
.PHONY: b1-rtl b1-patch-applies b1-patch-applies-bad
b1-rtl: $(B1_RTL)

$(B1_RTL): $(B1_PATCH_FILE) $(LP_DIR)/bejar_cvk.sv
	@mkdir -p $(dir $(B1_DIR))
	@$(call apply_b1_patch,$(B1_DIR).work,$(LP_DIR)/bejar_cvk.sv) > $(B1_DIR).log 2>&1 \
	  || { cat $(B1_DIR).log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' $(B1_DIR).log; then echo "the key field patch did not apply exactly"; exit 1; fi
	@mkdir -p $(B1_DIR) && cp $(B1_DIR).work/rtl/bejar_cvk.sv $@ && rm -rf $(B1_DIR).work
	@echo "revision RTL: $@"

# the key field patch applied to a clean copy of the derivative's top
b1-patch-applies: $(B1_RTL)
	@if cmp -s $(LP_DIR)/bejar_cvk.sv $(B1_RTL); then echo "the top is unchanged"; exit 1; fi
	@rm -rf build/b1_patch_check && $(call apply_b1_patch,build/b1_patch_check,$(LP_DIR)/bejar_cvk.sv) > build/b1_patch_check.log 2>&1 \
	  || { cat build/b1_patch_check.log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' build/b1_patch_check.log; then echo "the key field patch did not apply exactly"; exit 1; fi
	@cmp build/b1_patch_check/rtl/bejar_cvk.sv $(B1_RTL)
	@echo "the key field patch applies exactly to a clean copy of the derivative's top"

# the same on the top without the clock gate patch (the released and the
# patched levels' top): the patch must be refused, since its hunks then
# land only at an offset
b1-patch-applies-bad:
	@rm -rf build/b1_patch_bad
	@if $(call apply_b1_patch,build/b1_patch_bad,rtl/bejar_cvk.sv) > build/b1_patch_bad.log 2>&1 \
	  && ! grep -Eqi 'offset|fuzz|fail|reject' build/b1_patch_bad.log; then \
	  cat build/b1_patch_bad.log; echo "the key field patch applied exactly to the top without the clock gate patch"; exit 1; fi
	@cat build/b1_patch_bad.log
	@echo "the key field patch was refused on the top without the clock gate patch, as it should be"

# the derivative's RTL against the patched RTL, each clock gate taken as
# the load enable of its flip-flops, scan_en held at 0; the units that
# neither patch touches are compared at their pins
.PHONY: gating-proof gating-proof-bad
GATING_PROOF_BOXES := cvk_clock_ctrl cvk_sampler cvk_pixel_in cvk_matrix cvk_cordic cvk_lattice_index cvk_lattice \
  cvk_interp cvk_cluster cvk_fg_delay cvk_output
LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
GATING_PROOF_DIR := build/gating_proof

gating-proof: $(PATCHED_RTL) $(LP_RTL)
	$(call gating_proof_recipe,$(PATCHED_RTL_FILES),$(LP_RTL_FILES),$(GATING_PROOF_DIR))
	@$(call gating_proved,$(GATING_PROOF_DIR))
	@echo "the derivative's RTL equals the patched RTL with each clock gate as a load enable"

# a planted fault: the enable of the LAT_DATA_HI gate takes the hwrite port,
# which in a data phase belongs to the next transfer
# passes only on a counterexample: the job from reset must end not
# equivalent, with a trace to an output; the paired job must fail too,
# naming no register outside lat_data_hi; an undecided verdict fails
GATING_BAD_DIR := build/gating_proof_bad
GATING_BAD_RTL = $(patsubst $(LP_DIR)/cvk_ahb_regs.sv,$(GATING_BAD_DIR)/rtl/cvk_ahb_regs.sv,$(LP_RTL_FILES))

gating-proof-bad: $(PATCHED_RTL) $(LP_RTL)
	@rm -rf $(GATING_BAD_DIR) && mkdir -p $(GATING_BAD_DIR)/rtl
	sed 's/assign data_hi_enable = !hrst_n | queue_push;/assign data_hi_enable = !hrst_n | (queue_push \& hwrite);/' \
	  $(LP_DIR)/cvk_ahb_regs.sv > $(GATING_BAD_DIR)/rtl/cvk_ahb_regs.sv
	@! cmp -s $(LP_DIR)/cvk_ahb_regs.sv $(GATING_BAD_DIR)/rtl/cvk_ahb_regs.sv || { echo "the planted fault was not written"; exit 1; }
	$(call gating_proof_recipe,$(PATCHED_RTL_FILES),$(GATING_BAD_RTL),$(GATING_BAD_DIR)/proof)
	@$(call gating_refuted,$(GATING_BAD_DIR)/proof,lat_data_hi) || { echo "the gating proof did not find the planted fault"; exit 1; }
	@echo "the gating proof failed the enable that takes the hwrite port, as it should"

# The fast grade and the ECO revisions give hrst_n and the AHB outputs
# 1.25 ns each of the 2.5 ns hclk period, so their RTL, the patched RTL, may
# hold no combinational path from an AHB input or hrst_n to an AHB output.
# The released RTL holds one (hrst_n through the queue's count to the
# response and STATUS), on which the check must fail.
.PHONY: bus-cone bus-cone-bad
BUS_CONE = CONE_FROM="hrst_n ahb_*" CONE_TO="ahb_*" yosys -q -c scripts/port_cone.tcl
PATCHED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
RELEASED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

bus-cone: $(PATCHED_RTL)
	RTL_FILES="$(PATCHED_RTL_FILES)" $(BUS_CONE)

bus-cone-bad:
	@mkdir -p $(BUILD)
	@if RTL_FILES="$(RELEASED_RTL_FILES)" $(BUS_CONE) > $(BUILD)/bus_cone_bad.log 2>&1; then \
	  cat $(BUILD)/bus_cone_bad.log; echo "the bus cone check passed the released RTL"; exit 1; fi
	@cat $(BUILD)/bus_cone_bad.log
	@grep -q '^FAIL port-cone: a combinational path runs from .* to ahb_hrdata, ahb_hreadyout, ahb_hresp$$' $(BUILD)/bus_cone_bad.log
	@echo "the bus cone check failed the released RTL as it should"

include eco/handshakes.mk

# the AHB response in the hclk cycle in which hrst_n first falls, the one
# cycle in which the patched RTL differs from the released RTL, and a queue
# write in the first cycle of a vclk reset alone, by a directed bench run on
# both with the response of each, and on the idle power derivative's RTL and
# the metal-only revision's RTL with the patched response (interface
# specification, section "Resets"); it must fail when the patched RTL is run
# with the released response
.PHONY: reset-cycle reset-cycle-bad
RESET_CYCLE_FILES = tb/models/AO22x1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_256x32.sv tests/cases/reset_cycle_tb.sv
RESET_CYCLE = $(SIM_CMD) --threads 4 --top reset_cycle_tb $(RESET_CYCLE_FILES)

reset-cycle: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL) $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(BUILD)
	$(RESET_CYCLE) $(RELEASED_RTL_FILES) +variant=released > $(BUILD)/reset_cycle_released.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_released.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_released.log
	$(RESET_CYCLE) $(PATCHED_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_patched.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_patched.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_patched.log
	$(RESET_CYCLE) $(LP_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_lp.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_lp.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_lp.log
	$(RESET_CYCLE) $(B1_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_b1.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_b1.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_b1.log
	$(RESET_CYCLE) $(MENDED_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_mended.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_mended.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_mended.log
	$(RESET_CYCLE) $(MENDED_LP_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_c0.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_c0.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_c0.log
	$(RESET_CYCLE) $(M32_RTL_FILES) +variant=patched > $(BUILD)/reset_cycle_m32.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_cycle_m32.log; exit 1; }
	@grep -q '^RESET CYCLE PASS$$' $(BUILD)/reset_cycle_m32.log
	@echo "the reset cycle bench passed the released RTL (frozen, ECO and compact levels), the patched RTL (eco2 and compact_eco of release 1.3), the derivative's RTL (lp, lp_b0), the revision's RTL (lp_b1), the mended RTL (fast grade, eco2 and compact_eco), the mended revision's RTL (lp_c0) and the derivative with sixteen macros (m32)"

reset-cycle-bad: $(PATCHED_RTL)
	@mkdir -p $(BUILD)
	@if $(RESET_CYCLE) $(PATCHED_RTL_FILES) +variant=released > $(BUILD)/reset_cycle_bad.log 2>&1; then \
	  cat $(BUILD)/reset_cycle_bad.log; echo "the reset cycle bench passed the patched RTL with the released response"; exit 1; fi
	@grep 'MISMATCH' $(BUILD)/reset_cycle_bad.log
	@grep -q '^RESET CYCLE FAIL$$' $(BUILD)/reset_cycle_bad.log
	@echo "the reset cycle bench failed the patched RTL with the released response as it should"

# the vclk end of the sample arm's crossing held clear inside every link
# hold, on the released, the patched, the derivative's and the metal-only
# revision's RTL; it must fail
# on the RTL with mutant 30 of the sign-off draw planted (the clear's
# constant of sync_q1 inverted in u_clock_ctrl.u_sync_arm), which no port
# shows
.PHONY: crossing-clear crossing-clear-bad
CROSSING_CLEAR = $(SIM_CMD) --threads 4 --top crossing_clear_tb $(filter-out tests/cases/reset_cycle_tb.sv,$(RESET_CYCLE_FILES)) \
  tb/crossing_clear_tb.sv
MUTANT30_RTL_FILES = $(patsubst rtl/cvk_sync.sv,tests/cases/cvk_sync_mutant30.sv,$(RELEASED_RTL_FILES))

crossing-clear: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL) $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(BUILD)
	$(CROSSING_CLEAR) $(RELEASED_RTL_FILES) > $(BUILD)/crossing_clear_released.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_released.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_released.log
	$(CROSSING_CLEAR) $(PATCHED_RTL_FILES) > $(BUILD)/crossing_clear_patched.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_patched.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_patched.log
	$(CROSSING_CLEAR) $(LP_RTL_FILES) > $(BUILD)/crossing_clear_lp.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_lp.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_lp.log
	$(CROSSING_CLEAR) $(B1_RTL_FILES) > $(BUILD)/crossing_clear_b1.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_b1.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_b1.log
	$(CROSSING_CLEAR) $(MENDED_RTL_FILES) > $(BUILD)/crossing_clear_mended.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_mended.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_mended.log
	$(CROSSING_CLEAR) $(MENDED_LP_RTL_FILES) > $(BUILD)/crossing_clear_c0.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_c0.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_c0.log
	$(CROSSING_CLEAR) $(M32_RTL_FILES) > $(BUILD)/crossing_clear_m32.log 2>&1 \
	  || { tail -n 20 $(BUILD)/crossing_clear_m32.log; exit 1; }
	@grep -q '^CROSSING CLEAR PASS$$' $(BUILD)/crossing_clear_m32.log
	@grep -h '^CROSSING CLEAR:' $(BUILD)/crossing_clear_released.log $(BUILD)/crossing_clear_patched.log \
	  $(BUILD)/crossing_clear_lp.log $(BUILD)/crossing_clear_b1.log $(BUILD)/crossing_clear_mended.log \
	  $(BUILD)/crossing_clear_c0.log $(BUILD)/crossing_clear_m32.log
	@echo "the arm synchronizer stayed clear inside every link hold on the released, the patched, the derivative's, the revision's, the mended, the mended revision's and the sixteen-macro derivative's RTL"

crossing-clear-bad:
	@mkdir -p $(BUILD)
	@if $(CROSSING_CLEAR) $(MUTANT30_RTL_FILES) > $(BUILD)/crossing_clear_bad.log 2>&1; then \
	  cat $(BUILD)/crossing_clear_bad.log; echo "the crossing clear bench passed mutant 30"; exit 1; fi
	@grep -m 3 'synchronizer reads' $(BUILD)/crossing_clear_bad.log
	@grep -q '^CROSSING CLEAR FAIL$$' $(BUILD)/crossing_clear_bad.log
	@echo "the crossing clear bench failed the RTL with mutant 30 as it should"

# no stale lattice entry after hrst_n alone with a wrapped queue, the link
# request reaching vclk on time or one edge late: an entry pending at the
# reset is applied in order before the request arrives or is lost, and none
# is applied twice (interface specification, section "Resets"); it must fail
# on the released RTL with keep_write cut in the register file, so that the
# queue's write pointer clears at once
.PHONY: queue-wrap-reset queue-wrap-reset-bad
QUEUE_WRAP_RESET = $(SIM_CMD) --threads 4 --top queue_wrap_reset_tb $(filter-out tests/cases/reset_cycle_tb.sv,$(RESET_CYCLE_FILES)) \
  tests/cases/queue_wrap_reset_tb.sv
QUEUE_WRAP_RESET_SETS := released patched lp b1 mended c0 m32
QUEUE_WRAP_RESET_RTL_released = $(RELEASED_RTL_FILES)
QUEUE_WRAP_RESET_RTL_patched = $(PATCHED_RTL_FILES)
QUEUE_WRAP_RESET_RTL_lp = $(LP_RTL_FILES)
QUEUE_WRAP_RESET_RTL_b1 = $(B1_RTL_FILES)
QUEUE_WRAP_RESET_RTL_mended = $(MENDED_RTL_FILES)
QUEUE_WRAP_RESET_RTL_c0 = $(MENDED_LP_RTL_FILES)
QUEUE_WRAP_RESET_RTL_m32 = $(M32_RTL_FILES)
queue_wrap_reset_run = $(QUEUE_WRAP_RESET) $(QUEUE_WRAP_RESET_RTL_$(1)) > $(BUILD)/queue_wrap_reset_$(1).log 2>&1 \
  || { tail -n 20 $(BUILD)/queue_wrap_reset_$(1).log; exit 1; }; \
  grep -q '^QUEUE WRAP RESET PASS$$' $(BUILD)/queue_wrap_reset_$(1).log || exit 1;
KEEP_WRITE_CUT := $(BUILD)/cvk_ahb_regs_keep_write_cut.sv
KEEP_WRITE_CUT_RTL_FILES = $(patsubst rtl/cvk_ahb_regs.sv,$(KEEP_WRITE_CUT),$(RELEASED_RTL_FILES))

queue-wrap-reset: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL) $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(BUILD)
	$(foreach set,$(QUEUE_WRAP_RESET_SETS),$(call queue_wrap_reset_run,$(set)))
	@grep -h '^QUEUE WRAP RESET:' $(foreach set,$(QUEUE_WRAP_RESET_SETS),$(BUILD)/queue_wrap_reset_$(set).log)
	@echo "no stale lattice entry after hrst_n with a wrapped queue on the RTL sets: $(QUEUE_WRAP_RESET_SETS)"

queue-wrap-reset-bad:
	@mkdir -p $(BUILD)
	@sed "s/assign keep_write  = .*;/assign keep_write  = 1'b0;/" rtl/cvk_ahb_regs.sv > $(KEEP_WRITE_CUT)
	@! cmp -s $(KEEP_WRITE_CUT) rtl/cvk_ahb_regs.sv || { echo "keep_write was not cut"; exit 1; }
	@if $(QUEUE_WRAP_RESET) $(KEEP_WRITE_CUT_RTL_FILES) > $(BUILD)/queue_wrap_reset_bad.log 2>&1; then \
	  cat $(BUILD)/queue_wrap_reset_bad.log; echo "the queue wrap reset bench passed the RTL with keep_write cut"; exit 1; fi
	@grep -m 3 'stale entry: .* applied twice' $(BUILD)/queue_wrap_reset_bad.log
	@grep -q '^QUEUE WRAP RESET FAIL$$' $(BUILD)/queue_wrap_reset_bad.log
	@echo "the queue wrap reset bench failed the RTL with keep_write cut as it should"

include scripts/gds_diff.mk
include eco/revision.mk
include scripts/hold_table.mk
include scripts/hold_gap.mk
include eco/m32.mk
include scripts/slvt_breakdown.mk
include scripts/ir_estimate.mk

# the unknowns-after-reset check with the revision's fields, run on the
# derivative's netlist, whose key registers have no reset: it must fail
# naming key_alpha
.PHONY: x-after-reset-fields-bad own-selftest-x-after-reset-fields
x-after-reset-fields-bad:
	$(MAKE) --no-print-directory BUILD=$(LP_B1_BUILD) OWN_NETLIST=$(LP_BUILD)/final.v own-selftest-x-after-reset-fields

own-selftest-x-after-reset-fields: $(OWN_CELL_MODELS)
	$(call own_selftest,x-after-reset,$(call OWN_X_AFTER_RESET,$(OWN_NETLIST),$(OWN_SELFTEST_DIR)/x-after-reset-fields),unknown after reset: key_alpha)

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(COMPACT_BUILD) $(FAST_BUILD) $(ECO2_BUILD) $(COMPACT_ECO_BUILD) $(LP_BUILD) $(LP_B0_BUILD) \
	  $(LP_B1_BUILD) $(LP_C0_BUILD) $(M32_BUILD) $(PATCHED_DIR) $(LP_DIR) $(B1_DIR) build/rtl_m32 $(KIT_DIR)

FORCE:

# the landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
