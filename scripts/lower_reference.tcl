# word-level reference to single-bit gate cells, unoptimized
# The kit cells and the units compared at their pins stay boxes. Constant
# unknowns become 0, a refinement of the reference, whose unknowns the
# equivalence job leaves free.
yosys read_verilog -sv -lib $::env(CELL_STUBS)
yosys read_verilog -lib $::env(REFERENCE_BOXES)
yosys read_verilog -icells $::env(REFERENCE)
yosys hierarchy -top $::env(DESIGN_NAME)
yosys techmap
yosys setundef -zero
yosys opt_clean
yosys write_verilog -noattr -noexpr $::env(LOWERED)
