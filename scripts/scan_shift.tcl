source scripts/own_check.tcl
set check scan-shift

# the scan inputs and the chain's scan_out that a net reaches through
# buffers and inverters, each with the inversions on its way
proc next_stages {net chain} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        dict set found port [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        dict set found [$inst getName] [list flop $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return [dict values $found]
}

if {[catch {
  set netlist [input_file OWN_NETLIST]
  set work [setting OWN_WORK]
  set models [setting OWN_MODELS]
  file mkdir $work

  read_kit_lefs
  read_verilog $netlist
  link_design bejar_cvk
  set block [ord::get_db_block]

  # chains, traced from SI to QN stage by stage
  # A scan flop's only output is QN, so every stage inverts, and so does
  # every inverter that the layout put between stages.
  set lengths {}
  set plusargs {}
  set on_chains {}
  set chain_table [input_file SCAN_CHAINS]
  source $chain_table
  source scripts/chain_rules.tcl
  if {[llength $chain_clocks] != 8} {
    error "$chain_table maps [llength $chain_clocks] chains, the design has 8"
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    while 1 {
      set found [next_stages $net $chain]
      if {[llength $found] != 1} {
        error "chain $chain leads to [llength $found] next stages after $length flops"
      }
      lassign [lindex $found 0] kind stage steps
      incr inversions $steps
      if {$kind eq "port"} {
        break
      }
      if {[dict exists $on_chains [$stage getName]]} {
        error "chain $chain meets [$stage getName] a second time"
      }
      dict set on_chains [$stage getName] $chain
      incr length
      incr inversions
      set net [[$stage findITerm QN] getNet]
    }
    lappend lengths $length
    lappend plusargs +length$chain=$length +invert$chain=[expr {$inversions % 2}]
    puts "chain $chain: $length flops, $inversions inversions"
  }

  set misses [chain_rule_misses $lengths]
  if {[llength $misses]} {
    result $check 0 "chain lengths against $chain_table: [join $misses {, }]"
  }

  set scan_flops 0
  set off_chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
      if {![dict exists $on_chains [$inst getName]]} {
        lappend off_chains [$inst getName]
      }
    }
  }
  if {[llength $off_chains]} {
    result $check 0 "[llength $off_chains] of $scan_flops scan flops on no chain: [lrange $off_chains 0 4]"
  }

  # shift simulation
  set files $work/scan_shift.f
  write_list $files [list tests/cases/scan_shift_tb.sv $netlist {*}$models]
  set log $work/scan_shift.log
  set status [simulate scan_shift_tb $files $plusargs $log 600]
  set text [read_text $log]
  foreach line [regexp -all -inline -line {^chain \d+: cycle .*$} $text] {
    puts $line
  }
  set rows [regexp -all -inline -line {^SCAN CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)$} $text]
  if {[llength $rows] != 8 * 5} {
    error "the simulation reported [expr {[llength $rows] / 5}] of 8 chains, see $log"
  }
  set failing {}
  foreach {line chain length compared mismatches} $rows {
    puts "chain $chain: $compared bits compared, $mismatches mismatches"
    if {$mismatches > 0} {
      lappend failing "$chain ($mismatches of $compared bits)"
    }
  }
  set verdict [regexp -all -inline -line {^SCAN (PASS|FAIL)} $text]
  if {$status != 0 || [llength $verdict] != 2} {
    error "simulation ended with status $status and no single verdict, see $log"
  }
  set chains "8 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  if {[lindex $verdict 1] eq "PASS"} {
    result $check 1 "$chains hold all $scan_flops scan flops and shift without a mismatch; [chain_summary $lengths]"
  }
  if {![llength $failing]} {
    error "the simulation failed with no mismatch, see $log"
  }
  result $check 0 "mismatches at scan_out on chain [join $failing {, }] of $chains"
} message]} {
  result $check 0 "can't run: $message"
}
