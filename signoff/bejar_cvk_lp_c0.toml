include = ["signoff/bejar_cvk_lp_c0.limits.toml", "signoff/bejar_cvk_design.toml", "signoff/bejar_cvk_handshakes_mended.toml", "signoff/bejar_cvk_lattice64.toml", "signoff/bejar_cvk_lp_held_words.toml"]
design = "design_lp_c0.json"

# the all-layer revision C0: the revision's synthesized netlist laid out
# anew in the base's floorplan, with its own scan chains and hold repair
[files]
synth = "build/bejar_cvk_lp_c0/1_synth.v"
def = "build/bejar_cvk_lp_c0/final.def"
gds = "build/bejar_cvk_lp_c0/final.gds"

# the limits' [frozen] table holds the abstract; the start is the base's
# final layout
[frozen]
start = "build/bejar_cvk_lp_b0/final.def"

# the SDC at the standard speed grade, hrst_n at the AHB budget, and
# chains 6 and 7 shifted on hclk
[[mode]]
name = "func"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "ahb", SCAN_MAP = "c0" }

[[mode]]
name = "shift"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "ahb", SCAN_MAP = "c0" }

# the updated kit's libraries and extraction rules at each locked corner
[[corner]]
name = "SS"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

# the updated kit's views, technology first
[platform]
lef = [
  "build/kit/lef/asap7_tech_1x_201209.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef",
  "build/kit/lef/fakeram_256x64.lef",
]
