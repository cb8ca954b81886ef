# the key field change on the routed base, mapped onto its free spares
# (plan, section "Metal-only revision (release 1.5)", "Metal-only ECO").
# Each of the 24 field bits gets an AND with key_valid between its register
# side and its output buffer: a spare AND2 where one is free, else a spare
# NAND2 and inverter of one group. key_valid reaches the ANDs through a spare
# BUFx4, so that the key_valid port keeps its own load. Used spare inputs
# leave their tie net. No cell is added, removed, moved or resized.
set results $::env(RESULTS_DIR)
read_db $::env(METAL_ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the output buffer of a port and the net at its input
proc port_buffer {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 90 "no port $port"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 91 "port $port is not driven by a buffer"
  }
  set buffer [$driver getInst]
  return [list $buffer [[$buffer findITerm A] getNet]]
}

# free spares
# a spare is free while every input is on its group's tie net
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> group kind]} {
    continue
  }
  if {$kind eq "tielo"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_g${group}_lo")} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list $inst $group]
  }
}
foreach kind {and2 nand2 inv buf} {
  if {![dict exists $free $kind]} {
    utl::error FLW 92 "no free spare $kind"
  }
  puts "free spares: [llength [dict get $free $kind]] $kind"
}

proc take {kind inst} {
  global free
  set kept {}
  foreach entry [dict get $free $kind] {
    if {[lindex $entry 0] ne $inst} {
      lappend kept $entry
    }
  }
  dict set free $kind $kept
}

proc nearest_free {kind point {master *}} {
  global free
  set best {}
  set best_distance inf
  foreach entry [dict get $free $kind] {
    if {![string match $master [[[lindex $entry 0] getMaster] getName]]} {
      continue
    }
    set d [distance [centre [lindex $entry 0]] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $entry
    }
  }
  return [list $best $best_distance]
}

# an input pin leaves its tie net for a net of the design
set changed_nets {}
# the spares and their tie nets are kept from repair in the base; the
# protection is lifted for the edit and set again after it
proc rewire {iterm net} {
  global changed_nets
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  dict set changed_nets [$net getName] 1
}

proc connect_output {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
}

proc new_net {name} {
  global block changed_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set changed_nets $name 1
  return $net
}

# the fields and key_valid
set fields {key_sof key_eol}
foreach {name width} {key_alpha 12 key_shadow 10} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend fields "$name\[$bit\]"
  }
}
lassign [port_buffer key_valid] valid_buffer valid_net
set buffers {}
set sum_x 0
set sum_y 0
foreach port $fields {
  dict set buffers $port [port_buffer $port]
  lassign [centre [lindex [dict get $buffers $port] 0]] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $fields]}] [expr {$sum_y / [llength $fields]}]]

set report [open $results/1_map.tsv w]
puts $report "signal\tspares\tgroup\tdistance_um"

# key_valid through a spare buffer beside its driver, which then drives no
# more wire than before
set valid_driver [centre [[$valid_net getFirstOutput] getInst]]
lassign [nearest_free buf $valid_driver BUFx4*] entry d
if {$entry eq {}} {
  utl::error FLW 95 "no free spare BUFx4 for key_valid"
}
lassign $entry valid_spare group
take buf $valid_spare
set valid_fanout [new_net eco_key_valid_fields]
rewire [$valid_spare findITerm A] $valid_net
connect_output [$valid_spare findITerm Y] $valid_fanout
puts $report [format "key_valid\t%s\t%s\t%.1f" [$valid_spare getName] $group [expr {double($d) / $dbu}]]

# each field bit, nearest spare first
foreach port $fields {
  lassign [dict get $buffers $port] buffer field_net
  set point [centre $buffer]
  lassign [nearest_free and2 $point] and_entry and_distance
  set pair {}
  set pair_distance inf
  foreach entry [dict get $free nand2] {
    lassign $entry nand group
    foreach inverter [dict get $free inv] {
      if {[lindex $inverter 1] eq $group} {
        set d [distance [centre $nand] $point]
        if {$d < $pair_distance} {
          set pair_distance $d
          set pair [list $nand [lindex $inverter 0] $group]
        }
        break
      }
    }
  }
  # a pair counts two cells and a net more: it takes over only when nearer
  # by more than 3 um
  set key_net [new_net "eco_[string map {[ _ ] {}} $port]"]
  dict set changed_nets [$field_net getName] 1
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $key_net
  if {$and_entry ne {} && $and_distance <= $pair_distance + 3 * $dbu} {
    lassign $and_entry spare group
    take and2 $spare
    rewire [$spare findITerm A] $field_net
    rewire [$spare findITerm B] $valid_fanout
    connect_output [$spare findITerm Y] $key_net
    puts $report [format "%s\t%s\t%s\t%.1f" $port [$spare getName] $group [expr {double($and_distance) / $dbu}]]
  } elseif {$pair ne {}} {
    lassign $pair nand inverter group
    take nand2 $nand
    take inv $inverter
    set inverted [new_net "eco_[string map {[ _ ] {}} $port]_n"]
    rewire [$nand findITerm A] $field_net
    rewire [$nand findITerm B] $valid_fanout
    connect_output [$nand findITerm Y] $inverted
    rewire [$inverter findITerm A] $inverted
    connect_output [$inverter findITerm Y] $key_net
    puts $report [format "%s\t%s %s\t%s\t%.1f" $port [$nand getName] [$inverter getName] $group \
      [expr {double($pair_distance) / $dbu}]]
  } else {
    utl::error FLW 93 "no free spare AND2, or NAND2 and inverter, for $port"
  }
}
close $report

# the changed nets lose their wires and are routed again by the next stage
set names [lsort [dict keys $changed_nets]]
set list [open $results/1_map_nets.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 94 "changed net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # a wire above M4 would take a held mask with it
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
      if {$layer ni {M1 M2 M3 M4}} {
        utl::error FLW 96 "changed net $name has wiring on $layer, a held layer"
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "changed nets: [llength $names]"

write_db $results/1_map.odb
write_def $results/1_map.def
