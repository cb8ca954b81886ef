# the rules of a level's chain table (flow/chains*.tcl) on the chain lengths
# found; returns the misses and a summary
proc chain_rule_misses {lengths} {
  global chain_clocks chain_balance_pct chain_max_flops chain_spread_flops
  set misses {}
  if {[llength $lengths] != [llength $chain_clocks]} {
    lappend misses "[llength $lengths] chains against [llength $chain_clocks] in the table"
    return $misses
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$chain_max_flops ne "" && $longest > $chain_max_flops} {
    lappend misses "the longest chain holds $longest flops, over $chain_max_flops"
  }
  foreach clock [lsort -unique $chain_clocks] {
    set own [lmap index [lsearch -all $chain_clocks $clock] {lindex $lengths $index}]
    set low [tcl::mathfunc::min {*}$own]
    set high [tcl::mathfunc::max {*}$own]
    if {$chain_spread_flops ne "" && $high - $low > $chain_spread_flops} {
      lappend misses "the $clock chains range from $low to $high flops, over $chain_spread_flops apart"
    }
    if {$chain_balance_pct ne "" && $clock eq [lindex $chain_clocks 0] && $high > (1 + $chain_balance_pct / 100.0) * $low} {
      lappend misses "the $clock chains range from $low to $high flops, over $chain_balance_pct% apart"
    }
  }
  return $misses
}

proc chain_summary {lengths} {
  global chain_clocks
  set parts {}
  foreach clock [lsort -unique $chain_clocks] {
    set own [lmap index [lsearch -all $chain_clocks $clock] {lindex $lengths $index}]
    lappend parts "[llength $own] on $clock of [tcl::mathfunc::min {*}$own] to [tcl::mathfunc::max {*}$own] flops"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  return "[join $parts {, }], one load in $longest shift cycles ([format %.2f [expr {$longest * 0.01}]] us at 100 MHz)"
}
