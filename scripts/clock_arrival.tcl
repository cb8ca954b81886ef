set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# OpenROAD can't open the router's database format, so a DEF is taken with
# the kit's LEFs, as sign-off does
set database $::env(HANDOFF_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $database
}

# project constraints in one mode
# The port budgets are set from the built tree, and the SPEF is read again
# after them because a load set after parasitics is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC_FILE)
read_spef $spef

# mean clock arrival at the registers
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival <= 0.0} {
    error "$name has no arrival at its registers, so its budgets can't be moved to the port"
  }
  dict set arrivals $name [format %.4f $arrival]
}
set file [open $::env(HANDOFF_ARRIVAL) w]
dict for {name arrival} $arrivals {
  puts $file "$name $arrival"
}
close $file
puts "mean clock arrival, $mode mode: $arrivals"
