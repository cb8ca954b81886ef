# the lattice macro of the derivative with sixteen macros, two to a bank
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
