lassign $argv register source target
set file [open $source]
set text [read $file]
close $file

# the register's clock pin moves to an undriven net
set cut clock_cut
set name [string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} $register]
if {![regsub "(\\\\$name\\S*\\s+\\(\[^;\]*?\\.CLK\\()\[^)\]*\\)" $text "\\1$cut)" text]} {
  error "no register $register with a clock pin in $source"
}
if {![regsub {\n wire } $text "\n wire $cut;\n wire " text]} {
  error "no wire declaration in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
