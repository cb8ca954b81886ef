lassign $argv targets source target
source $targets
set file [open $source]
set text [read $file]
close $file

# the pin channel of bank 2 ends at the west edge of its lower macro
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  error "no units in $source"
}
if {![regexp {\- u_lattice[./]u_bank2_lower[./]u_macro \S+ \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)} $text -> east]} {
  error "no lower macro of bank 2 in $source"
}
set west [expr {$east - round($target_channel * $dbu)}]

# VDD's M5 stripes and vias in the channel are dropped. A dropped first
# wire hands its ROUTED keyword to the next one, and a dropped last wire
# its semicolon to the one before.
set lines {}
set net {}
set section 0
set routed 0
set dropped 0
foreach line [split $text \n] {
  if {[string match "SPECIALNETS *" $line]} {
    set section 1
  } elseif {[string match "END SPECIALNETS*" $line]} {
    set section 0
  } elseif {$section && [regexp {^\s+- (\S+)} $line -> net]} {
    set routed 0
  }
  if {$section && $net eq "VDD" && [regexp {^(\s+)(\+ ROUTED|NEW) M5 \d+ [^(]*\( (-?\d+) } $line -> indent keyword x]
      && $x > $west && $x < $east} {
    incr dropped
    if {$keyword ne "NEW"} {
      set routed 1
    }
    if {[string match "* ;" $line]} {
      lset lines end "[lindex $lines end] ;"
    }
    continue
  }
  if {$routed && [regsub {^(\s+)NEW } $line {\1+ ROUTED } line]} {
    set routed 0
  }
  lappend lines $line
}
if {!$dropped} {
  error "no VDD M5 stripe in the channel of bank 2 in $source"
}
puts "dropped $dropped VDD M5 shapes between x $west and $east"

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
