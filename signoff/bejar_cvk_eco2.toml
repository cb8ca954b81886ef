include = ["signoff/bejar_cvk_eco2.limits.toml", "signoff/bejar_cvk_design.toml", "signoff/bejar_cvk_handshakes_mended.toml", "signoff/bejar_cvk_lattice64.toml", "signoff/bejar_cvk_held_words.toml", "signoff/bejar_cvk_reset_eco_modes.toml"]
design = "design_mended.json"

# the reset path ECO on the ECO database of the kit update: the patched RTL with the handshake
# mends, resynthesized on the updated kit, and the routed database after the ECO's stages; the design is
# judged as bejar_cvk, the module that the testbench instantiates
[files]
synth = "build/bejar_cvk_eco2/1_synth.v"
def = "build/bejar_cvk_eco2/final.def"
gds = "build/bejar_cvk_eco2/final.gds"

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

# Against the ECO database the ports, pin shapes and order, the outline and
# the clock tree stay. logic is not kept, since the ECO changes the function
# of the AHB response, STATUS.QUEUE_FREE, the registers that read the
# queue's free count and the handshake registers; equivalence with the mended
# RTL and with the resynthesized mended netlist stands in its place. The share of unchanged
# instances is counted against the ECO and the frozen databases by the own
# check unchanged-share. The one register that the handshake mends rename is
# excepted from the clock tree's sinks.
[frozen]
start = "build/bejar_cvk_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_sampler.done$_SDFFE_PP0P_", "u_sampler.done$_SDFF_PP0_"]
reason = "a functional ECO on the routed bejar_cvk_eco database: new gates in free sites, no register added or removed; the sampler's done register keeps its cell, place and clock net and takes the name that synthesis gives it in the mended RTL, whose logic changed its inferred kind (SDFFE to SDFF), so the clock tree shows one sink renamed"
