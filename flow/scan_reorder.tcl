# scan chain order by clock arrival
# Each chain keeps its flops and is ordered again now that the tree is
# built. A flop's scan input may come from a flop whose clock arrives at most
# SCAN_WINDOW ps earlier than its own at FF, and within that the order
# follows location (scripts/chain_order.py).
source $::env(SCAN_CHAINS)
set order_block [ord::get_db_block]
set order_dir $results/scan_order
file mkdir $order_dir

proc order_center {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [format %.3f [expr {[$box xCenter] / double($dbu)}]] [format %.3f [expr {[$box yCenter] / double($dbu)}]]]
}

# the scan inputs that a net reaches through buffers, and what leads on to
# the chain's scan_out, directly or through the port buffer
proc order_next {net port} {
  global order_block
  set bterm [$order_block findBTerm $port]
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact [$net getBTerms] $bterm] >= 0} {
      lappend found [list port $bterm $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[lsearch -exact [$output getBTerms] $bterm] >= 0} {
          lappend found [list buffer $iterm $net]
        } else {
          lappend queue $output
          lappend ::order_between $inst
        }
      }
    }
  }
  return $found
}

# the net behind the scan_in port buffer
proc order_start {port} {
  global order_block
  set net [[$order_block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc order_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 70 "no rising clock arrival at FF on [$inst getName]"
  }
  return [expr {($early + $late) / 2.0}]
}

# chains as stitched
# The placement's repair may have put buffers or inverter pairs between a
# flop and the next scan input. They are passed here, and dropped after the
# new stitching where they drive nothing else.
set order_between {}
set table [open $order_dir/flops.tsv w]
puts $table "chain\tposition\tflop\tx\ty\tarrival_ps\tsync\tleaf"
set chain_ends {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port_in [$order_block findBTerm "scan_in\[$chain\]"]
  set port_out "scan_out\[$chain\]"
  set net [order_start "scan_in\[$chain\]"]
  set first_net ""
  set members {}
  while 1 {
    set found [order_next $net $port_out]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ends [lsearch -all -inline -index 0 -regexp $found {^(port|buffer)$}]
    if {[llength $flops] == 1 && ![llength $ends]} {
      lassign [lindex $flops 0] kind inst si_net
      if {$first_net eq ""} {
        set first_net $si_net
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[llength $ends] == 1 && ![llength $flops]} {
      break
    }
    utl::error FLW 71 "chain $chain splits or ends early after [llength $members] flops at [[lindex $members end] getName]: [lmap item $found {list [lindex $item 0] [[lindex $item 2] getName]}]"
  }
  lassign [lindex $ends 0] kind out_object out_net
  dict set chain_ends $chain [list $first_net $kind $out_object]
  set position 0
  foreach inst $members {
    lassign [order_center $inst] x y
    set sync [regexp {sync_q1} [$inst getName]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    puts $table [join [list $chain $position [$inst getName] $x $y [format %.3f [order_arrival $inst]] $sync $leaf] \t]
    incr position
  }
  lassign [order_center $port_in] x y
  puts $table [join [list $chain start scan_in\[$chain\] $x $y - 0 -] \t]
  lassign [order_center [$order_block findBTerm $port_out]] x y
  puts $table [join [list $chain end $port_out $x $y - 0 -] \t]
}
close $table

# new order
set order_between [lsort -unique $order_between]
exec python3 scripts/chain_order.py $order_dir/flops.tsv $::env(SCAN_WINDOW) $order_dir/order.tsv >@ stdout

# stitching again
set orders {}
set file [open $order_dir/order.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain name
  dict lappend orders $chain $name
}
close $file
dict for {chain names} $orders {
  lassign [dict get $chain_ends $chain] previous kind out_object
  foreach name $names {
    set inst [$order_block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_object disconnect
  $out_object connect $previous
}

proc order_unloaded {net} {
  expr {![llength [$net getBTerms]] && ![llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]}
}
set dropped 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $order_between {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [order_unloaded $output]} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set order_between $kept
}
puts "scan order: $dropped buffers and inverters left without a load and removed"

# hold at each scan input against the climb of its link, before repair
estimate_parasitics -placement
set arrivals {}
set file [open $order_dir/flops.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name x y arrival
  dict set arrivals $name $arrival
}
close $file
set links [open $order_dir/links.tsv w]
puts $links "chain\tflop\tclimb_ps\thold_ff_ps"
dict for {chain names} $orders {
  set previous ""
  foreach name $names {
    if {$previous ne ""} {
      set pin [get_pins -of_objects [get_cells $name] -filter "name == SI"]
      set path [find_timing_paths -path_delay min -scenes ff -to $pin -group_path_count 1]
      set slack [expr {[llength $path] ? [format %.2f [get_property [lindex $path 0] slack]] : "none"}]
      puts $links [join [list $chain $name [format %.2f [expr {[dict get $arrivals $name] - [dict get $arrivals $previous]}]] $slack] \t]
    }
    set previous $name
  }
}
close $links
