lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# one scan flop moves to SLVT, and one AO222 becomes the banned AOI222xp33,
# which has the same pins
if {![regsub {\mSDFH(x\d+)_ASAP7_75t_L(\s)} $text {SDFH\1_ASAP7_75t_SL\2} text]} {
  error "no LVT scan flop in $source"
}
if {![regsub {\mAO222x2_ASAP7_75t_(R|L|SL)(\s)} $text {AOI222xp33_ASAP7_75t_\1\2} text]} {
  error "no AO222x2 in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
