lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# every tenth placed instance moves one site to the right
set count 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(\s*- \S+ \S+ \+ (?:PLACED|SOURCE \S+ \+ PLACED) \( )(-?\d+) (-?\d+ \) \S+ ;?)$} $line match head x tail]} {
    if {[incr count] % 10 == 0} {
      set line "$head[expr {$x + 54}] $tail"
    }
  }
  lappend lines $line
}
if {$count == 0} {
  error "no placed instances in $source"
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
