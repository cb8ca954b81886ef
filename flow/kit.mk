DESIGN ?= bejar_cvk
BUILD ?= build/$(DESIGN)

# kit update
# The updated copy of the ASAP7 files that the flow and sign-off read is
# written at build time. The installed platform is never changed.
KIT_DIR := build/kit
KIT_HOME := $(FLOW_HOME)/platforms/asap7
KIT_VTS := RVT LVT SLVT
KIT_SCRIPT := scripts/kit_update.py

# Liberty names of one folder, threshold voltages and corner
kit_libraries = $(foreach vt,$(2),$(addprefix $(1)/asap7sc7p5t_,AO_$(vt)_$(3)_nldm_211120.lib \
  OA_$(vt)_$(3)_nldm_211120.lib SIMPLE_$(vt)_$(3)_nldm_211120.lib INVBUF_$(vt)_$(3)_nldm_220122.lib \
  SEQ_$(vt)_$(3)_nldm_220123.lib))

KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach flavour,R L SL SRAM,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
# the lattice macros of every level: 64 bits a word, and 32 in the derivative
# with sixteen macros
KIT_LATTICE_MACROS := fakeram_256x64 fakeram7_256x32
KIT_MACRO_LEF := $(patsubst %,$(KIT_DIR)/lef/%.lef,$(KIT_LATTICE_MACROS))
KIT_LIBS_SS := $(call kit_libraries,$(KIT_DIR)/lib,$(KIT_VTS),SS)
KIT_LIBS_TT := $(call kit_libraries,$(KIT_DIR)/lib,$(KIT_VTS),TT)
KIT_LIBS_FF := $(call kit_libraries,$(KIT_DIR)/lib,$(KIT_VTS),FF)
KIT_MACRO_LIB := $(patsubst %,$(KIT_DIR)/lib/%.lib,$(KIT_LATTICE_MACROS))
KIT_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_SETRC := $(KIT_DIR)/setRC.tcl
KIT_DONT_USE := $(KIT_DIR)/dont_use.txt
KIT_BANNED := $(KIT_DIR)/banned.txt
KIT_TABLE := $(KIT_DIR)/banned.json

KIT_COPIES := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEF) $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF) \
  $(KIT_MACRO_LIB) $(KIT_RULES) $(KIT_SETRC)
KIT_FILES := $(KIT_COPIES) $(KIT_DONT_USE) $(KIT_BANNED) $(KIT_TABLE)

# installed files
# The kit ships most Liberty files compressed. A name that is found in
# neither form is kept, so that the stamp fails on it.
kit_installed = $(foreach name,$(1),$(firstword $(wildcard $(name) $(name).gz) $(name)))

KIT_SOURCES := $(call kit_installed,\
  $(patsubst $(KIT_DIR)/lib/%,$(KIT_HOME)/lib/NLDM/%,$(filter $(KIT_DIR)/lib/%,$(KIT_COPIES))) \
  $(patsubst $(KIT_DIR)/%,$(KIT_HOME)/%,$(filter-out $(KIT_DIR)/lib/%,$(KIT_COPIES))))

# The SRAM threshold voltage is queried and not copied, since the flow
# reads none of its Liberty while sign-off reads its LEF.
KIT_QUERY_LIBS := $(call kit_installed,$(call kit_libraries,$(KIT_HOME)/lib/NLDM,SRAM,TT))

KIT_ARGUMENTS = --kit $(KIT_HOME) --query $(KIT_QUERY_LIBS) -- $(KIT_COPIES:$(KIT_DIR)/%=%)
KIT_STAMP := $(KIT_DIR)/kit.sha256

.PHONY: kit kit-check kit-check-bad kit-doc FORCE

kit: $(KIT_FILES)

$(KIT_STAMP): $(KIT_SCRIPT) $(KIT_SOURCES) $(KIT_QUERY_LIBS) FORCE
	$(call update_stamp,$(KIT_SCRIPT) $(KIT_SOURCES) $(KIT_QUERY_LIBS),$(shell python3 --version) $(KIT_ARGUMENTS))

# Makes of several levels may start side by side. The copy is written
# under a lock, by the first that takes it; a make that finds every file
# newer than the stamp once it holds the lock leaves them as they are.
KIT_LOCK := $(KIT_DIR).lock

$(KIT_FILES) &: $(KIT_STAMP)
	@set -o pipefail; exec 9> $(KIT_LOCK); flock 9; \
	if [ -z "$$(find $(KIT_FILES) -prune ! -newer $(KIT_STAMP) 2>&1)" ]; then \
	  echo "kit: $(KIT_DIR) was updated by another make"; \
	else \
	  echo "kit: update into $(KIT_DIR)"; \
	  python3 $(KIT_SCRIPT) --out $(KIT_DIR) $(KIT_ARGUMENTS) 2>&1 | tee $(KIT_DIR)/kit_update.log; \
	fi

# check of the copy against the installed kit, before the ECO
# The result file holds the pass line, and the ECO stages depend on it.
KIT_CHECK = python3 scripts/kit_check.py --doc doc/kit_update.rst --copy $(1) $(KIT_ARGUMENTS)
KIT_CHECK_RESULT := $(KIT_DIR)/check.txt

$(KIT_CHECK_RESULT): scripts/kit_check.py $(KIT_SCRIPT) doc/kit_update.rst $(KIT_FILES)
	@$(call KIT_CHECK,$(KIT_DIR)) > $(KIT_DIR)/check.log 2>&1 || { cat $(KIT_DIR)/check.log; exit 1; }
	@grep -v '^OWN kit-check ' $(KIT_DIR)/check.log
	@grep '^OWN kit-check PASS ' $(KIT_DIR)/check.log > $@

kit-check: $(KIT_CHECK_RESULT)
	@cat $<

# The check must fail on a copy with M3 capacitance at 1.08 and a banned
# cell put back, and name both.
KIT_BAD_DIR = $(BUILD)/check/kit_bad
KIT_BAD_SOURCE := $(call kit_installed,$(KIT_HOME)/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib)

kit-check-bad: $(KIT_FILES)
	@mkdir -p $(dir $(KIT_BAD_DIR))
	python3 tests/cases/kit_damage.py $(KIT_DIR) $(KIT_BAD_DIR) $(KIT_BAD_SOURCE)
	@if $(call KIT_CHECK,$(KIT_BAD_DIR)) > $(KIT_BAD_DIR).log 2>&1; then \
	  cat $(KIT_BAD_DIR).log; echo "kit check passed a damaged copy"; exit 1; fi
	@grep '^OWN kit-check FAIL' $(KIT_BAD_DIR).log
	@grep -q '^OWN kit-check FAIL .*rules M3 capacitance x1.080' $(KIT_BAD_DIR).log
	@grep -q '^OWN kit-check FAIL .*banned cell AOI222xp33_ASAP7_75t_L left in' $(KIT_BAD_DIR).log
	@echo "kit check failed the damaged copy as it should"

# the banned cell tables of the reference
kit-doc: $(KIT_TABLE)
	python3 $(KIT_SCRIPT) --out $(KIT_DIR) --doc doc/kit_update.rst

FORCE:
