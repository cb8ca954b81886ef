source flow/libraries.tcl

set_thread_count $::env(NUM_CORES)

# slow corner
foreach library [kit_liberty ss] {
  read_liberty $library
}
set_dont_use $dont_use_cells
