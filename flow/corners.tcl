source flow/libraries.tcl

set_thread_count $::env(NUM_CORES)

# setup at the slow corner, hold at the fast one; a view of the block is
# written with one corner alone
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [kit_liberty $corner] {
    read_liberty -corner $corner $library
  }
}
set_dont_use $dont_use_cells
