# the lattice macro of every level but the derivative with sixteen macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
