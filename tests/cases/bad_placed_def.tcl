lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regsub {(fakeram\w* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) N ;} $text {\1 FN ;} text]} {
  error "no macro placed N in $source"
}
set pattern {(- key_valid \+ NET key_valid [^;]*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))}
if {![regexp $pattern $text -> head half x tail]} {
  error "no placed key_valid pin in $source"
}
set text [regsub $pattern $text "\\1[expr {-$half}]\\4"]

set file [open $target w]
puts -nonewline $file $text
close $file
