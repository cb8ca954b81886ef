# cleared key fields of the metal-only revision
# The main testbench runs with +cleared_fields on the simulator, with the
# top, files, timescale and vclk period that sign-off takes from the
# revision's design description. On the revision's RTL every run must pass
# and reach the situations that its test is there for. The derivative's RTL
# leaves the fields as they are and must fail every run on a cleared field.
.PHONY: cleared-fields cleared-fields-bad
BENCH_B1_DIR := build/bench_b1
BENCH_JSON := design_lp_b1.json
BENCH_MODELS := tb/models/AO22x1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
bench_setting = $(shell python3 -c 'import json; design = json.load(open("$(BENCH_JSON)")); print($(1))')
BENCH_TOP = $(call bench_setting,design["bench"]["top"])
BENCH_TIMESCALE = $(call bench_setting,design["bench"]["timescale"])
BENCH_FILES = $(call bench_setting," ".join(design["bench"]["files"]))
BENCH_PERIOD = $(call bench_setting,design["clocks"][0]["period_ns"])

CLEARED_FIELDS_TESTS := resets enable blanking workload
CLEARED_FIELDS_SEEN_resets := vclk+reset hrst_n+alone vrst_n+falls
CLEARED_FIELDS_SEEN_enable := stopped
CLEARED_FIELDS_SEEN_blanking := gap
CLEARED_FIELDS_SEEN_workload := gap

# $(1): RTL set, $(2): test
cleared_fields_log = $(BENCH_B1_DIR)/$(1)_$(2).log

# $(1): RTL set, $(2): its files, $(3): test
cleared_fields_run = $(call bench_sim,$(BENCH_TOP),$(BENCH_TIMESCALE)) $(BENCH_MODELS) $(2) $(BENCH_FILES) \
  +test=$(3) +cleared_fields +period_ns=$(BENCH_PERIOD) > $(call cleared_fields_log,$(1),$(3)) 2>&1

# a run on the revision's RTL: BENCH PASS last, and its line with a count in each situation of the test
cleared_fields_pass = $(call cleared_fields_run,b1,$(B1_RTL_FILES),$(1)) \
  || { tail -n 20 $(call cleared_fields_log,b1,$(1)); exit 1; }; \
  [ "$$(tail -n 1 $(call cleared_fields_log,b1,$(1)))" = "BENCH PASS" ] \
  || { tail -n 20 $(call cleared_fields_log,b1,$(1)); exit 1; }; \
  line=$$(grep '^CLEARED FIELDS:' $(call cleared_fields_log,b1,$(1))) \
  || { echo "$(1): no CLEARED FIELDS line"; exit 1; }; \
  echo "$(1): $$line"; \
  $(foreach situation,$(CLEARED_FIELDS_SEEN_$(1)),[[ "$$line" =~ "$(subst +, ,$(situation)) "[1-9] ]] \
  || { echo "$(1): no $(subst +, ,$(situation)) checked"; exit 1; };)

# a run on the derivative's RTL: BENCH FAIL, and no failure shown but on a
# cleared field; the first known value is shown beside the first failure,
# which is often an unknown one
cleared_fields_fail = $(call cleared_fields_run,lp,$(LP_RTL_FILES),$(1)); \
  grep -qx 'BENCH FAIL' $(call cleared_fields_log,lp,$(1)) \
  || { tail -n 20 $(call cleared_fields_log,lp,$(1)); echo "$(1): the derivative's RTL did not fail"; exit 1; }; \
  first=$$(grep -m 1 '^BENCH ERROR at .*: cleared fields: ' $(call cleared_fields_log,lp,$(1))) \
  || { tail -n 20 $(call cleared_fields_log,lp,$(1)); echo "$(1): no cleared field failed"; exit 1; }; \
  echo "$(1): $$first"; \
  grep -m 1 -E ': cleared fields: key_[a-z]+ is [0-9a-f]+ ' $(call cleared_fields_log,lp,$(1)) | sed 's/^/$(1): /'; \
  if grep '^BENCH ERROR' $(call cleared_fields_log,lp,$(1)) | grep -v ': cleared fields: '; then \
  echo "$(1): the derivative's RTL failed another check"; exit 1; fi;

cleared-fields: $(B1_RTL) $(LP_RTL)
	@mkdir -p $(BENCH_B1_DIR)
	@$(foreach test,$(CLEARED_FIELDS_TESTS),$(call cleared_fields_pass,$(test)))
	@echo "the key fields were 0 in every cycle with key_valid 0 on the revision's RTL: $(CLEARED_FIELDS_TESTS)"

cleared-fields-bad: $(LP_RTL)
	@mkdir -p $(BENCH_B1_DIR)
	@$(foreach test,$(CLEARED_FIELDS_TESTS),$(call cleared_fields_fail,$(test)))
	@echo "the cleared field check failed the derivative's RTL in every run, as it should"
