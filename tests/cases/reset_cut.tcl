lassign $argv port source target
set file [open $source]
set text [read $file]
close $file

# the reset port reaches no cell: every pin on it moves to an undriven net
set cut ${port}_cut
if {![regsub -all "(\\.\\w+\\()$port\\)" $text "\\1$cut)" text]} {
  error "no cell pin on $port in $source"
}
if {![regsub {\n wire } $text "\n wire $cut;\n wire " text]} {
  error "no wire declaration in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
