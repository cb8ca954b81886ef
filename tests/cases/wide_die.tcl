lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the die is 5% wider than drawn
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text match x0 y0 x1 y1]} {
  error "no rectangular DIEAREA in $source"
}
set wide [expr {$x0 + round(1.05 * ($x1 - $x0))}]
set text [string map [list $match "DIEAREA ( $x0 $y0 ) ( $wide $y1 ) ;"] $text]

set file [open $target w]
puts -nonewline $file $text
close $file
