lassign $argv clock count source target
set file [open $source]
set text [read $file]
close $file

# the clock port's loads move behind a chain of buffers
set net $clock
set wires {}
set chain {}
for {set index 0} {$index < $count} {incr index} {
  set output clock_delay_$index
  lappend wires " wire $output;\n"
  append chain " BUFx2_ASAP7_75t_R clock_delay_buffer_$index (.A($net),\n    .Y($output));\n"
  set net $output
}
if {[regsub -all "\\(${clock}\\)" $text "($net)" text] == 0} {
  error "no load on $clock in $source"
}
if {![regsub {\n wire } $text "\n[join $wires {}] wire " text]} {
  error "no wire declaration in $source"
}
if {![regsub {\nendmodule} $text "\n$chain\nendmodule" text]} {
  error "no end of module in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
