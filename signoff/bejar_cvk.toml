include = ["signoff/bejar_cvk.limits.toml", "signoff/bejar_cvk_design.toml", "signoff/bejar_cvk_handshakes.toml", "signoff/bejar_cvk_lattice64.toml", "signoff/bejar_cvk_held_words.toml", "signoff/bejar_cvk_modes.toml"]
design = "design.json"

[files]
synth = "build/bejar_cvk/1_synth.v"
def = "build/bejar_cvk/final.def"
gds = "build/bejar_cvk/final.gds"
