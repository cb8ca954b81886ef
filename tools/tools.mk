SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr -no_init -no_splash -exit -threads 8
SIM_CMD ?= poppy sim
EQUIV_CMD ?= eqcheck

SYNTH_VERSION := $(shell $(SYNTH_CMD) --version)
EQUIV_VERSION := $(shell $(EQUIV_CMD) --version)

SYNTH_FILES := tools/synth.tcl
EQUIV_FILES := tools/eqcheck.yaml tools/remove_ports.py
EQUIV_DIR = $(BUILD)/equiv

# every threshold voltage at the slow corner, since repair may bring in any
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# and the level's lattice macro, which the level's settings name later
EQUIV_CELL_LIBS := $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(ASAP7_LIB_DIR)/$(or $(LATTICE_MACRO),fakeram_256x64).lib

# synthesis
# The SDC reader of gatesyn is confined and can't resolve the signoff command,
# so the recipe names its folder for the helper that the SDC sources.
define synth_recipe
rm -rf $(@D)/1_synth.stages
DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	RESULTS_DIR=$(@D) SIGNOFF_HOME=$(SIGNOFF_HOME) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
	$(SYNTH_CMD) --run-record $(@D)/1_synth.run.json tools/synth.tcl > $(@D)/1_synth.log 2>&1 \
	|| { tail -n 40 $(@D)/1_synth.log; exit 1; }
@cat $(@D)/1_synth.cells.txt
endef

# equivalence
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below. Scan is compared in functional
# mode: scan_en is held at 0 and the chains' outputs are left out on both sides.
define equiv_recipe
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(SYNTH_CMD) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	|| { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }
python3 tools/remove_ports.py $(DESIGN) scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
cp -r $(SYNTH_NETLIST:.v=.stages) $(EQUIV_DIR)/in/stages
sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(echo $(EQUIV_LIBS) | tr ' ' ,)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
cd -P $(EQUIV_DIR) && SECONDS=0 && { $(EQUIV_CMD) --config job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }; } \
	&& { echo '$(EQUIV_NETLIST)'; grep -o 'Verdict: .*' eqcheck.log; echo "wall $$SECONDS s"; } > result.txt
cp $(EQUIV_DIR)/result.txt $@
endef

# clock gates as load enables
# Both RTL sets are written as references with the same units boxed; the
# candidate is lowered to gate cells, and the clock gates in it stand for
# the load enables of their flip-flops. $(1): golden RTL, $(2): candidate
# RTL, $(3): work folder.
# two jobs on the same inputs: gating_proof.yaml pairs the registers and
# counts its budget in steps, so its end does not move with load. On a real
# fault it can still end undecided, because its search for a trace from
# power-up runs on a share of time, so gating_trace.yaml compares from reset
# with the registers free, a weaker claim whose differences come with a trace.
define gating_proof_recipe
rm -rf $(3)
mkdir -p $(3)/in
$(SYNTH_CMD) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(GATING_PROOF_BOXES)) \
	--findings $(3)/in/golden.findings -o $(3)/in/golden.v $(1) > $(3)/golden.log 2>&1 \
	|| { tail -n 40 $(3)/golden.log; exit 1; }
$(SYNTH_CMD) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(GATING_PROOF_BOXES)) \
	--findings $(3)/candidate.findings -o $(3)/candidate_ref.v $(2) > $(3)/candidate.log 2>&1 \
	|| { tail -n 40 $(3)/candidate.log; exit 1; }
cmp $(3)/in/golden.v.boxes $(3)/candidate_ref.v.boxes
CELL_STUBS=scripts/cell_stubs.sv REFERENCE=$(3)/candidate_ref.v REFERENCE_BOXES=$(3)/candidate_ref.v.boxes \
	LOWERED=$(3)/in/candidate.v DESIGN_NAME=$(DESIGN) yosys -q -c scripts/lower_reference.tcl > $(3)/lower.log 2>&1 \
	|| { tail -n 20 $(3)/lower.log; exit 1; }
$(call gating_job,$(3),gating_proof)
$(call gating_job,$(3),gating_trace)
endef

# $(1): work folder, $(2): job
define gating_job
sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(echo $(EQUIV_LIBS) | tr ' ' ,)|" tools/$(2).yaml > $(1)/$(2).yaml
cd -P $(1) && { $(EQUIV_CMD) --config $(2).yaml > $(2).log 2>&1; echo "exit $$?" > $(2).exit; }
endef

# verdicts
# a fault must be refuted from reset by a trace to an output, and the paired
# job may name no differing register outside the planted group
gating_proved = python3 tools/gating_verdict.py equal $(1) gating_proof \
	&& python3 tools/gating_verdict.py equal $(1) gating_trace
gating_refuted = python3 tools/gating_verdict.py located $(1) gating_proof $(2) \
	&& python3 tools/gating_verdict.py refuted $(1) gating_trace

# the main testbench on RTL, outside sign-off: $(1) its top, $(2) its timescale
bench_sim = $(SIM_CMD) --threads 4 --timescale $(2) --top $(1)
