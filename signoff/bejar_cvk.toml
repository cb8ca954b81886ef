include = "signoff/bejar_cvk.limits.toml"
design = "design.json"

[files]
synth = "build/bejar_cvk/1_synth.v"
def = "build/bejar_cvk/final.def"
gds = "build/bejar_cvk/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bejar_cvk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bejar_cvk.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
modes = ["func"]
reason = "asynchronous video reset, asserted at the synchronizer and released after three edges"
