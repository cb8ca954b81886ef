include = ["signoff/bejar_cvk_lp_b0.limits.toml", "signoff/bejar_cvk_design.toml", "signoff/bejar_cvk_handshakes.toml", "signoff/bejar_cvk_lattice64.toml", "signoff/bejar_cvk_lp_held_words.toml", "signoff/bejar_cvk_reset_eco_modes.toml"]
design = "design_lp.json"

# the base B0 of the idle power derivative: the derivative's synthesized
# netlist laid out again in the compact outline with spare cells; the
# design is judged as bejar_cvk, the module that the testbench instantiates
[files]
synth = "build/bejar_cvk_lp/1_synth.v"
def = "build/bejar_cvk_lp_b0/final.def"
gds = "build/bejar_cvk_lp_b0/final.gds"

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
