# connectivity of a routed database, for the cone copy of the reset path ECO
# One line a record, tab-separated:
#   I inst master x y status    an instance
#   P inst pin net direction    a signal pin and its net ('-' unconnected)
#   B port net direction        a port
set db_file $::env(DUMP_DB)
set out_file $::env(DUMP_OUT)
read_db $db_file
set block [ord::get_db_block]

set out [open $out_file.new w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out [join [list P [$inst getName] [$mterm getName] $name [$mterm getIoType]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  puts $out [join [list B [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]] \t]
}
close $out
file rename -force $out_file.new $out_file
puts "dump: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports of $db_file"
