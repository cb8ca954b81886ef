# the handshake mends of release 1.8: one patch for the standard grade's
# current levels (fast, eco2, compact_eco), applied after the reset path
# patch, and one for the derivative's (lp_c0, m32), applied after the clock
# gate and key field patches (plan, section "Handshake mends (release
# 1.8)"); the superseded levels keep their RTL
MEND_PATCH_FILE := eco/handshakes.patch
MEND_DIR := build/rtl_mended
MEND_SOURCES := rtl/cvk_clock_ctrl.sv $(PATCHED_DIR)/cvk_ahb_regs.sv rtl/cvk_sampler.sv rtl/bejar_cvk.sv
MEND_LP_PATCH_FILE := eco/handshakes_lp.patch
MEND_LP_DIR := build/rtl_lp_mended
MEND_LP_SOURCES := rtl/cvk_clock_ctrl.sv $(LP_DIR)/cvk_ahb_regs.sv rtl/cvk_sampler.sv $(B1_DIR)/bejar_cvk.sv
MEND_UNITS := bejar_cvk.sv cvk_ahb_regs.sv cvk_clock_ctrl.sv cvk_sampler.sv
MEND_RTL := $(addprefix $(MEND_DIR)/,$(MEND_UNITS))
MEND_LP_RTL := $(addprefix $(MEND_LP_DIR)/,$(MEND_UNITS))
MENDED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_mended.json"))["files"]))')
MENDED_LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp_c0.json"))["files"]))')
apply_mend_patch = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/ \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(3)
.PHONY: mended-rtl mended-patch-applies mended-patch-applies-bad
mended-rtl: $(MEND_RTL) $(MEND_LP_RTL)

# $(1): folder, $(2): sources, $(3): patch, $(4): label
define mend_rule
$(addprefix $(1)/,$(MEND_UNITS)) &: $(3) $(2)
	@mkdir -p $$(dir $(1))
	@$$(call apply_mend_patch,$(1).work,$(2),$(3)) > $(1).log 2>&1 || { cat $(1).log; exit 1; }
	@if grep -Ei 'offset|fuzz|fail|reject' $(1).log; then echo "the handshake patch did not apply exactly"; exit 1; fi
	@rm -rf $(1) && mkdir -p $(1) && cp $(1).work/rtl/*.sv $(1)/ && rm -rf $(1).work
	@echo "$(4) RTL: $(addprefix $(1)/,$(MEND_UNITS))"
endef
$(eval $(call mend_rule,$(MEND_DIR),$(MEND_SOURCES),$(MEND_PATCH_FILE),mended))
$(eval $(call mend_rule,$(MEND_LP_DIR),$(MEND_LP_SOURCES),$(MEND_LP_PATCH_FILE),mended derivative))

# each patch applied to a clean copy of its units, every unit changed
mended-patch-applies: $(MEND_RTL) $(MEND_LP_RTL)
	@for set in "$(MEND_DIR)|$(MEND_SOURCES)|$(MEND_PATCH_FILE)" "$(MEND_LP_DIR)|$(MEND_LP_SOURCES)|$(MEND_LP_PATCH_FILE)"; do \
	  IFS='|' read -r dir sources patchfile <<< "$$set"; \
	  rm -rf build/mend_check && mkdir -p build/mend_check/rtl && cp $$sources build/mend_check/rtl/ || exit 1; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/mend_check < $$patchfile > build/mend_check.log 2>&1 \
	    || { cat build/mend_check.log; exit 1; }; \
	  if grep -Ei 'offset|fuzz|fail|reject' build/mend_check.log; then echo "$$patchfile did not apply exactly"; exit 1; fi; \
	  for source in $$sources; do unit=$$(basename $$source); \
	    cmp -s $$source $$dir/$$unit && { echo "$$patchfile leaves $$unit unchanged"; exit 1; }; \
	    cmp build/mend_check/rtl/$$unit $$dir/$$unit || exit 1; done; \
	  echo "$$patchfile applies exactly to a clean copy of its units and changes each"; done

# the standard grade's patch on the derivative's units and the derivative's
# patch on the standard grade's units: each must be refused
mended-patch-applies-bad: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL)
	@for set in "$(MEND_LP_SOURCES)|$(MEND_PATCH_FILE)" "$(MEND_SOURCES)|$(MEND_LP_PATCH_FILE)"; do \
	  IFS='|' read -r sources patchfile <<< "$$set"; \
	  rm -rf build/mend_bad && mkdir -p build/mend_bad/rtl && cp $$sources build/mend_bad/rtl/ || exit 1; \
	  if patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/mend_bad < $$patchfile > build/mend_bad.log 2>&1 \
	    && ! grep -Eqi 'offset|fuzz|fail|reject' build/mend_bad.log; then \
	    cat build/mend_bad.log; echo "$$patchfile applied to the other grade's units"; exit 1; fi; \
	  grep -Ei 'offset|fail' build/mend_bad.log | head -n 2; \
	  echo "$$patchfile was refused on the other grade's units, as it should be"; done

# A start of frame on the idle time or on the synchronized commit request,
# with BACK_R written again from the commit on, and a sample armed again
# across a stopped hclk or vclk, by directed benches (interface
# specification, sections "Commit" and "Backing sampler"). Each must pass on
# the mended RTL of the standard grade, of the revision C0 and of the
# derivative with 32-bit macros, and fail on the unmended standard grade and
# revision B1 with the fault shown.
.PHONY: commit-race commit-race-bad sample-rearm sample-rearm-bad
HANDSHAKE_LOGS = $(BUILD)/handshakes
handshake_bench = $(SIM_CMD) --threads 4 --top $(1) tb/models/AO22x1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv model/cvk_model_pkg.sv tests/cases/$(1).sv
HANDSHAKE_SETS := mended lp_c0 m32
HANDSHAKE_BAD_SETS := patched b1
HANDSHAKE_RTL_mended = $(MENDED_RTL_FILES)
HANDSHAKE_RTL_lp_c0 = $(MENDED_LP_RTL_FILES)
HANDSHAKE_RTL_m32 = $(M32_RTL_FILES)
HANDSHAKE_RTL_patched = $(PATCHED_RTL_FILES)
HANDSHAKE_RTL_b1 = $(B1_RTL_FILES)

# $(1): bench, $(2): RTL set, $(3): its verdict line without the verdict,
# $(4): the faults it may show on an unmended set, spaces written as _;
# the first line of each fault shown is printed
handshake_log = $(HANDSHAKE_LOGS)/$(1)_$(2).log
handshake_verdict = $$(grep -E '^$(3) (PASS|FAIL)$$' $(call handshake_log,$(1),$(2)) | tail -n 1)
handshake_pass = $(call handshake_bench,$(1)) $(HANDSHAKE_RTL_$(2)) > $(call handshake_log,$(1),$(2)) 2>&1 \
  || { tail -n 20 $(call handshake_log,$(1),$(2)); exit 1; }; \
  [ "$(call handshake_verdict,$(1),$(2),$(3))" = "$(3) PASS" ] || { tail -n 20 $(call handshake_log,$(1),$(2)); exit 1; };
handshake_fail = if $(call handshake_bench,$(1)) $(HANDSHAKE_RTL_$(2)) > $(call handshake_log,$(1),$(2)) 2>&1; then \
  tail -n 20 $(call handshake_log,$(1),$(2)); echo "$(1) passed the unmended RTL set $(2)"; exit 1; fi; \
  shown=; for fault in $(4); do grep -m 1 "$${fault//_/ }: " $(call handshake_log,$(1),$(2)) && shown=1; done; \
  [ -n "$$shown" ] || { tail -n 20 $(call handshake_log,$(1),$(2)); echo "$(1) failed the RTL set $(2) without showing a fault"; exit 1; }; \
  [ "$(call handshake_verdict,$(1),$(2),$(3))" = "$(3) FAIL" ] || { tail -n 20 $(call handshake_log,$(1),$(2)); exit 1; };
COMMIT_RACE_FAULTS := key_mismatch early_commit_acknowledge
SAMPLE_REARM_FAULTS := done_missing stale_done result_mismatch

commit-race: $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(HANDSHAKE_LOGS)
	$(foreach set,$(HANDSHAKE_SETS),$(call handshake_pass,commit_race_tb,$(set),COMMIT RACE))
	@grep -h '^COMMIT RACE:' $(foreach set,$(HANDSHAKE_SETS),$(call handshake_log,commit_race_tb,$(set)))
	@echo "every key of the frame after the commit used the committed set on the RTL sets: $(HANDSHAKE_SETS)"

commit-race-bad: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL)
	@mkdir -p $(HANDSHAKE_LOGS)
	@$(foreach set,$(HANDSHAKE_BAD_SETS),$(call handshake_fail,commit_race_tb,$(set),COMMIT RACE,$(COMMIT_RACE_FAULTS)))
	@echo "the commit race bench failed the unmended RTL sets as it should: $(HANDSHAKE_BAD_SETS)"

sample-rearm: $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(HANDSHAKE_LOGS)
	$(foreach set,$(HANDSHAKE_SETS),$(call handshake_pass,sample_rearm_tb,$(set),SAMPLE REARM))
	@grep -h '^SAMPLE REARM:' $(foreach set,$(HANDSHAKE_SETS),$(call handshake_log,sample_rearm_tb,$(set)))
	@echo "every sample armed again across a stopped clock was reported done with its own results on the RTL sets: $(HANDSHAKE_SETS)"

sample-rearm-bad: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL)
	@mkdir -p $(HANDSHAKE_LOGS)
	@$(foreach set,$(HANDSHAKE_BAD_SETS),$(call handshake_fail,sample_rearm_tb,$(set),SAMPLE REARM,$(SAMPLE_REARM_FAULTS)))
	@echo "the sample re-arm bench failed the unmended RTL sets as it should: $(HANDSHAKE_BAD_SETS)"

# Both flops of the hclk synchronizers of the sample done, the reload and the
# keyer's activity read 0 after every hclk edge with hrst_n low, with each
# vclk source at 1 (plan, section "Resets"), by a directed bench that reaches
# inside the design. It must pass on every RTL set. No port shows a missed
# clear of the done synchronizer on the mended RTL, so the bad target cuts
# that clear in a copy of the mended register file and the bench must fail
# on it and name the synchronizer.
.PHONY: status-sync-reset status-sync-reset-bad
STATUS_SYNC_SETS := released patched lp b1 mended lp_c0 m32
STATUS_SYNC_CUT = $(HANDSHAKE_LOGS)/cvk_ahb_regs_done_clear_cut.sv
STATUS_SYNC_CUT_LOG = $(call handshake_log,status_sync_reset_tb,done_clear_cut)
HANDSHAKE_RTL_released = $(RELEASED_RTL_FILES)
HANDSHAKE_RTL_lp = $(LP_RTL_FILES)
HANDSHAKE_RTL_done_clear_cut = $(patsubst $(MEND_DIR)/cvk_ahb_regs.sv,$(STATUS_SYNC_CUT),$(MENDED_RTL_FILES))

status-sync-reset: $(PATCHED_RTL) $(LP_RTL) $(B1_RTL) $(MEND_RTL) $(MEND_LP_RTL) build/rtl_m32/cvk_lattice.sv
	@mkdir -p $(HANDSHAKE_LOGS)
	$(foreach set,$(STATUS_SYNC_SETS),$(call handshake_pass,status_sync_reset_tb,$(set),STATUS SYNC RESET))
	@for set in $(STATUS_SYNC_SETS); do \
	  echo "$$set: $$(grep -h '^STATUS SYNC RESET:' $(HANDSHAKE_LOGS)/status_sync_reset_tb_$$set.log)"; done
	@echo "every status synchronizer read 0 after each hclk edge with hrst_n low on the RTL sets: $(STATUS_SYNC_SETS)"

status-sync-reset-bad: $(PATCHED_RTL) $(MEND_RTL)
	@mkdir -p $(HANDSHAKE_LOGS)
	@sed "/cvk_sync u_sync_sample_done (/,/);/s/\.clear (!hrst_n)/.clear (1'b0)/" $(MEND_DIR)/cvk_ahb_regs.sv > $(STATUS_SYNC_CUT)
	@changed=$$(diff $(MEND_DIR)/cvk_ahb_regs.sv $(STATUS_SYNC_CUT) | grep -c '^>'); \
	  [ "$$changed" = 1 ] || { echo "the cut of u_sync_sample_done's clear changed $$changed lines, not 1"; exit 1; }
	@if $(call handshake_bench,status_sync_reset_tb) $(HANDSHAKE_RTL_done_clear_cut) > $(STATUS_SYNC_CUT_LOG) 2>&1; then \
	  tail -n 20 $(STATUS_SYNC_CUT_LOG); echo "status_sync_reset_tb passed with the clear of u_sync_sample_done cut"; exit 1; fi
	@grep -m 1 'not cleared by hrst_n: .*u_sync_sample_done .*source at 1' $(STATUS_SYNC_CUT_LOG) \
	  || { tail -n 20 $(STATUS_SYNC_CUT_LOG); echo "status_sync_reset_tb failed without naming u_sync_sample_done"; exit 1; }
	@[ "$(call handshake_verdict,status_sync_reset_tb,done_clear_cut,STATUS SYNC RESET)" = "STATUS SYNC RESET FAIL" ] \
	  || { tail -n 20 $(STATUS_SYNC_CUT_LOG); exit 1; }
	@echo "the status sync reset bench failed the mended RTL with the clear of u_sync_sample_done cut, as it should"
