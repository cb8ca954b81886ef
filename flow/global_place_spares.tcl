# global placement of a base with spare cells: the derivative's global
# placement, then the spare groups placed into it (flow/spares.tcl), which
# writes the stage's database again
source flow/global_place.tcl
source flow/spares.tcl
