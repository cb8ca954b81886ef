lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the first scan flop of the netlist has its scan enable tied low
set tie_low "1'b0"
if {![regsub {(\mSDFHx\d+_ASAP7_75t_[A-Z]+\s+\S+\s+\([^;]*?\.SE\()[^)]*\)} $text "\\1$tie_low)" text]} {
  error "no scan flop in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
