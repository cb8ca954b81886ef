# the derivative bejar_cvk_m32: the revision C0's design with each lattice
# bank in two fakeram7_256x32 macros, made by one more patch applied to a
# copy of cvk_lattice; the rest of its RTL is the revision C0's, with the
# handshake mends
M32_PATCH_FILE := eco/lattice_m32.patch
M32_DIR := build/rtl_m32
M32_RTL := $(M32_DIR)/cvk_lattice.sv
M32_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_m32.json"))["files"]))')
apply_m32_patch = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/cvk_lattice.sv \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(M32_PATCH_FILE)
.PHONY: m32-rtl m32-patch-applies m32-patch-applies-bad
m32-rtl: $(M32_RTL) $(MEND_LP_RTL)

# the rest of the file list is the revision's, built with it
$(M32_RTL): $(M32_PATCH_FILE) rtl/cvk_lattice.sv | $(MEND_LP_RTL)
	@mkdir -p $(dir $(M32_DIR))
	@$(call apply_m32_patch,$(M32_DIR).work,rtl/cvk_lattice.sv) > $(M32_DIR).log 2>&1 \
	  || { cat $(M32_DIR).log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' $(M32_DIR).log; then echo "the lattice patch did not apply exactly"; exit 1; fi
	@mkdir -p $(M32_DIR) && cp $(M32_DIR).work/rtl/cvk_lattice.sv $@ && rm -rf $(M32_DIR).work
	@echo "derivative RTL: $@"

# the lattice patch applied to a clean copy of the released unit, which it
# changes inside and not at its ports
m32-patch-applies: $(M32_RTL)
	@if cmp -s rtl/cvk_lattice.sv $(M32_RTL); then echo "cvk_lattice is unchanged"; exit 1; fi
	@[ "$$(grep '^+++ ' $(M32_PATCH_FILE) | sort -u)" = "+++ b/rtl/cvk_lattice.sv" ] \
	  || { echo "the lattice patch names another file"; exit 1; }
	@rm -rf build/m32_patch_check && $(call apply_m32_patch,build/m32_patch_check,rtl/cvk_lattice.sv) > build/m32_patch_check.log 2>&1 \
	  || { cat build/m32_patch_check.log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' build/m32_patch_check.log; then echo "the lattice patch did not apply exactly"; exit 1; fi
	@cmp build/m32_patch_check/rtl/cvk_lattice.sv $(M32_RTL)
	@cmp <(sed -n '1,/^);/p' rtl/cvk_lattice.sv) <(sed -n '1,/^);/p' $(M32_RTL)) || { echo "the ports of cvk_lattice changed"; exit 1; }
	@echo "the lattice patch applies exactly to a clean copy of cvk_lattice, its ports unchanged"

# the same on a copy of the unit with a line in the patch's hunk edited:
# the patch must be refused
m32-patch-applies-bad:
	@rm -rf build/m32_patch_bad && mkdir -p build/m32_patch_bad
	@sed 's|^  // banks$$|  // eight banks|' rtl/cvk_lattice.sv > build/m32_patch_bad/cvk_lattice.sv
	@! cmp -s build/m32_patch_bad/cvk_lattice.sv rtl/cvk_lattice.sv || { echo "the bad copy was not edited"; exit 1; }
	@if $(call apply_m32_patch,build/m32_patch_bad/tree,build/m32_patch_bad/cvk_lattice.sv) > build/m32_patch_bad.log 2>&1 \
	  && ! grep -Eqi 'offset|fuzz|fail|reject' build/m32_patch_bad.log; then \
	  cat build/m32_patch_bad.log; echo "the lattice patch applied to an edited copy"; exit 1; fi
	@cat build/m32_patch_bad.log
	@echo "the lattice patch was refused on an edited copy, as it should be"

# cvk_lattice alone, the derivative's beside the released one (renamed
# cvk_lattice_wide) on the same stimulus: every word of every bank
# written, every node read through both halves, the read data compared
# after every lookup, and the macros' enables checked at every edge; it
# must fail on the derivative's lattice with the two macros of each bank
# exchanged for writes
.PHONY: lattice-bench lattice-bench-bad
LATTICE_BENCH_DIR := build/lattice_bench
LATTICE_WIDE := $(LATTICE_BENCH_DIR)/cvk_lattice_wide.sv
LATTICE_SWAPPED := $(LATTICE_BENCH_DIR)/cvk_lattice_swapped.sv
LATTICE_BENCH = $(SIM_CMD) --threads 4 --top lattice_m32_tb rtl/cvk_pkg.sv rtl/cvk_sram_256x64.sv rtl/cvk_sram_256x32.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv $(LATTICE_WIDE) tests/cases/lattice_m32_tb.sv

$(LATTICE_WIDE): rtl/cvk_lattice.sv
	@mkdir -p $(@D)
	@sed 's/^module cvk_lattice #(/module cvk_lattice_wide #(/' $< > $@
	@grep -q '^module cvk_lattice_wide #($$' $@ || { rm -f $@; echo "the released lattice was not renamed"; exit 1; }

lattice-bench: $(M32_RTL) $(LATTICE_WIDE)
	$(LATTICE_BENCH) $(M32_RTL) > $(LATTICE_BENCH_DIR)/lattice_bench.log 2>&1 \
	  || { tail -n 20 $(LATTICE_BENCH_DIR)/lattice_bench.log; exit 1; }
	@grep -E '^(bank [0-7] (lower|upper):|LATTICE BENCH)' $(LATTICE_BENCH_DIR)/lattice_bench.log
	@[ "$$(tail -n 1 $(LATTICE_BENCH_DIR)/lattice_bench.log)" = "LATTICE BENCH PASS" ]

lattice-bench-bad: $(M32_RTL) $(LATTICE_WIDE)
	@sed -e 's/bank_wdata\[31:0\]/@high@/' -e 's/bank_wdata\[63:32\]/bank_wdata[31:0]/' -e 's/@high@/bank_wdata[63:32]/' \
	  $(M32_RTL) > $(LATTICE_SWAPPED)
	@! cmp -s $(LATTICE_SWAPPED) $(M32_RTL) || { echo "the macros were not exchanged"; exit 1; }
	-$(LATTICE_BENCH) $(LATTICE_SWAPPED) > $(LATTICE_BENCH_DIR)/lattice_bench_bad.log 2>&1
	@grep -m 3 'data mismatch' $(LATTICE_BENCH_DIR)/lattice_bench_bad.log || { echo "no mismatch shown"; exit 1; }
	@grep '^LATTICE BENCH:' $(LATTICE_BENCH_DIR)/lattice_bench_bad.log
	@[ "$$(tail -n 1 $(LATTICE_BENCH_DIR)/lattice_bench_bad.log)" = "LATTICE BENCH FAIL" ] \
	  || { echo "the lattice bench did not fail the exchanged macros"; exit 1; }
	@echo "the lattice bench failed the lattice with the macros exchanged, as it should"

# the main testbench on the derivative's RTL, with the top, files,
# timescale and vclk period of its design description, and the narrow
# macro's model
.PHONY: m32-function
M32_BENCH_DIR := build/bench_m32
M32_BENCH_MODELS := tb/models/AO22x1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv
m32_setting = $(shell python3 -c 'import json; design = json.load(open("design_m32.json")); print($(1))')
M32_BENCH = $(call bench_sim,$(call m32_setting,design["bench"]["top"]),$(call m32_setting,design["bench"]["timescale"]))
M32_BENCH_FILES = $(call m32_setting," ".join(design["bench"]["files"])) +period_ns=$(call m32_setting,design["clocks"][0]["period_ns"])
M32_RUN_workload := +test=workload +cleared_fields
M32_RUN_ahb := +test=ahb +cleared_fields
M32_RUN_random1 := +test=random +seed=1 +cleared_fields
M32_FUNCTION_RUNS := workload ahb random1

# $(1): log, $(2): models and design files, $(3): run
m32_bench_run = $(M32_BENCH) $(2) $(M32_BENCH_FILES) $(M32_RUN_$(3)) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

m32-function: $(M32_RTL) $(MEND_LP_RTL)
	@mkdir -p $(M32_BENCH_DIR)
	@$(foreach run,$(M32_FUNCTION_RUNS),$(call m32_bench_run,$(M32_BENCH_DIR)/function_$(run).log,$(M32_BENCH_MODELS) \
	  tb/models/fakeram7_256x32.sv $(M32_RTL_FILES),$(run)); \
	  [ "$$(tail -n 1 $(M32_BENCH_DIR)/function_$(run).log)" = "BENCH PASS" ] \
	  || { tail -n 20 $(M32_BENCH_DIR)/function_$(run).log; echo "$(run): no BENCH PASS"; exit 1; }; \
	  grep -h -E '^(test .* keys checked|CLEARED FIELDS:)' $(M32_BENCH_DIR)/function_$(run).log | sed 's/^/$(run): /';)
	@echo "the main testbench passed the derivative's RTL: $(M32_FUNCTION_RUNS)"

# macro enables, counted by models of the lattice macros that report each
# clock edge to a checker: a lookup enables exactly one macro of its bank,
# a host word write every macro of its bank with we, and a stopped keyer
# (the bench's own measure, kept only with +cleared_fields) none but for
# writes; the design is the derivative's RTL unless M32_ENABLE_FILES names
# another, such as a netlist with its cell models, and macro-enables-c0
# counts the revision C0's eight wide macros on the same runs; it must
# fail the derivative's lattice with both macros enabled on lookups
.PHONY: macro-enables macro-enables-c0 macro-enables-bad
MACRO_ENABLES_MONITOR := tests/cases/macro_enables_monitor.sv
MACRO_ENABLES_DIR ?= $(M32_BENCH_DIR)/enables
MACRO_ENABLES_RUNS := workload random1
M32_ENABLE_FILES ?= $(M32_RTL_FILES)
M32_ENABLE_MODELS ?= $(M32_BENCH_MODELS)
MACRO_ENABLES_BOTH := $(M32_BENCH_DIR)/cvk_lattice_both_enabled.sv

# $(1): label, $(2): models and design files, $(3): run
macro_enables_log = $(MACRO_ENABLES_DIR)/$(1)_$(3).log
macro_enables_run = $(call m32_bench_run,$(macro_enables_log),$(2) $(MACRO_ENABLES_MONITOR),$(3)); \
  grep -qx 'BENCH PASS' $(macro_enables_log) || { tail -n 40 $(macro_enables_log); echo "$(3): no BENCH PASS"; exit 1; }; \
  grep -h -E '^(macro bank|MACRO ENABLES)' $(macro_enables_log) | sed 's/^/$(3): /'; \
  [ "$$(tail -n 1 $(macro_enables_log))" = "MACRO ENABLES PASS" ] || { grep '^macro enables at' $(macro_enables_log); exit 1; };

macro-enables: $(filter $(M32_RTL) $(MEND_LP_RTL),$(M32_ENABLE_FILES))
	@mkdir -p $(MACRO_ENABLES_DIR)
	@$(foreach run,$(MACRO_ENABLES_RUNS),$(call macro_enables_run,m32,$(M32_ENABLE_MODELS) $(M32_ENABLE_FILES),$(run)))
	@echo "the macro enables held in every run: $(MACRO_ENABLES_RUNS)"

macro-enables-c0: $(MEND_LP_RTL)
	@mkdir -p $(MACRO_ENABLES_DIR)
	@$(foreach run,$(MACRO_ENABLES_RUNS),$(call macro_enables_run,c0,$(M32_BENCH_MODELS) $(MENDED_LP_RTL_FILES),$(run)))
	@echo "the macro enables of the revision C0 held in every run: $(MACRO_ENABLES_RUNS)"

macro-enables-bad: $(M32_RTL) $(MEND_LP_RTL)
	@mkdir -p $(MACRO_ENABLES_DIR)
	@sed -e 's/^  assign lower_ce = .*;$$/  assign lower_ce = bank_ce;/' -e 's/^  assign upper_ce = .*;$$/  assign upper_ce = bank_ce;/' \
	  $(M32_RTL) > $(MACRO_ENABLES_BOTH)
	@[ "$$(diff $(M32_RTL) $(MACRO_ENABLES_BOTH) | grep -c '^>')" = 2 ] || { echo "the planted fault was not written"; exit 1; }
	@$(call m32_bench_run,$(call macro_enables_log,bad,,workload),$(M32_BENCH_MODELS) $(MACRO_ENABLES_MONITOR) \
	  $(patsubst $(M32_RTL),$(MACRO_ENABLES_BOTH),$(M32_RTL_FILES)),workload)
	@grep -m 3 'lookup with 2 macros enabled' $(call macro_enables_log,bad,,workload) \
	  || { tail -n 20 $(call macro_enables_log,bad,,workload); echo "no lookup with both macros shown"; exit 1; }
	@grep '^MACRO ENABLES:' $(call macro_enables_log,bad,,workload)
	@[ "$$(tail -n 1 $(call macro_enables_log,bad,,workload))" = "MACRO ENABLES FAIL" ] \
	  || { echo "the macro enable check passed both macros enabled on lookups"; exit 1; }
	@echo "the macro enable check failed the lattice with both macros enabled on lookups, as it should"

# the derivative's RTL against the revision C0's with cvk_lattice a black box
# on both sides, by the clock gate proof's two jobs; as there, the datapath
# units are boxed too, since their files are the same on both sides and
# the paired job leaves their points undecided otherwise; the bad input
# inverts the half bit at the lattice's pins in the derivative's top, which
# only the box's pins can show
.PHONY: m32-rtl-equiv m32-rtl-equiv-bad
M32_EQUIV_DIR := build/m32_rtl_equiv
M32_EQUIV_BAD_DIR := build/m32_rtl_equiv_bad
M32_EQUIV_BAD_TOP := $(M32_EQUIV_BAD_DIR)/rtl/bejar_cvk.sv


m32-rtl-equiv: $(M32_RTL) $(MEND_LP_RTL)
	$(call gating_proof_recipe,$(MENDED_LP_RTL_FILES),$(M32_RTL_FILES),$(M32_EQUIV_DIR))
	@$(call gating_proved,$(M32_EQUIV_DIR))
	@echo "the derivative's RTL equals the revision C0's with cvk_lattice a black box on both sides"

m32-rtl-equiv-bad: $(M32_RTL) $(MEND_LP_RTL)
	@rm -rf $(M32_EQUIV_BAD_DIR).rtl && mkdir -p $(M32_EQUIV_BAD_DIR).rtl
	@sed '/^  ) u_lattice ($$/,/^  );$$/ s/^    \.bank_half  (bank_half),$$/    .bank_half  (~bank_half),/' $(MEND_LP_DIR)/bejar_cvk.sv > $(M32_EQUIV_BAD_DIR).rtl/bejar_cvk.sv
	@[ "$$(diff $(MEND_LP_DIR)/bejar_cvk.sv $(M32_EQUIV_BAD_DIR).rtl/bejar_cvk.sv | grep -c '^>')" = 1 ] || { echo "the planted fault was not written"; exit 1; }
	$(call gating_proof_recipe,$(MENDED_LP_RTL_FILES),$(patsubst $(MEND_LP_DIR)/bejar_cvk.sv,$(M32_EQUIV_BAD_DIR).rtl/bejar_cvk.sv,$(M32_RTL_FILES)),$(M32_EQUIV_BAD_DIR))
	@if $(call gating_proved,$(M32_EQUIV_BAD_DIR)) > $(M32_EQUIV_BAD_DIR)/verdict.txt 2>&1; then \
	  cat $(M32_EQUIV_BAD_DIR)/verdict.txt; echo "the proof passed the inverted half bit"; exit 1; fi
	@python3 tools/gating_verdict.py located $(M32_EQUIV_BAD_DIR) gating_proof u_lattice.bank_half
	@python3 tools/gating_verdict.py located $(M32_EQUIV_BAD_DIR) gating_trace u_lattice.bank_half
	@echo "the proof refuted the inverted half bit at the lattice's pins, as it should"
