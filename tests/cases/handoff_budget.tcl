lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# the hold budget of the AHB address inputs, their -min input delay, drops
# by 100 ps
set changed 0
set pattern {^set_input_delay (\S+) (-clock \[get_clocks \{hclk\}\] -min .*\[get_ports \{ahb_haddr\[\d+\]\}\])$}
foreach line $lines {
  if {[regexp $pattern $line -> delay rest]} {
    set line "set_input_delay [format %.4f [expr {$delay - 100.0}]] $rest"
    incr changed
  }
  lappend shifted $line
}
if {!$changed} {
  error "no -min input delay on the AHB address in $source"
}

set file [open $target w]
puts -nonewline $file [join $shifted \n]
close $file
