lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# every RVT cell becomes its SLVT twin, which has the same pins
if {![regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t_)R(\s)} $text {\1SL\2} text]} {
  error "no RVT cell in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
