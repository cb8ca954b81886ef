# Structural check on the RTL: no combinational path from the input ports
# CONE_FROM to the output ports CONE_TO. The RTL is read as synthesis reads
# it and flattened; every register and memory cuts a path, and the kit cells
# that the RTL instantiates are read from scripts/port_cone_cells.sv. A path
# through any other cell counts, so a pass is a proof for the RTL, and each
# netlist's equivalence with the RTL carries it to the netlist's function.
#
#   RTL_FILES="..." CONE_FROM="hrst_n" CONE_TO="ahb_hresp ahb_hreadyout ahb_hrdata" \
#     yosys -c scripts/port_cone.tcl
#
# It prints PASS or FAIL with the outputs reached, and exits 1 on a path,
# on a port that matches nothing and on any error of the run.
proc verdict {pass text} {
  puts "[expr {$pass ? {PASS} : {FAIL}}] port-cone: $text"
  exit [expr {$pass ? 0 : 1}]
}
foreach name {RTL_FILES CONE_FROM CONE_TO} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    verdict 0 "$name is not set"
  }
}
set from [lmap port $::env(CONE_FROM) {string cat i:$port}]
set to [lmap port $::env(CONE_TO) {string cat o:$port}]
# registers, latches and memories stop the search
set stop ""
foreach type {$dff $adff $dffe $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre $dlatch $adlatch $dlatchsr} {
  append stop ":-$type"
}
# the objects that a selection holds, by name
proc selected {selection} {
  close [file tempfile list]
  yosys tee -q -o $list select -list {*}$selection
  set handle [open $list]
  set names [lmap line [split [string trim [read $handle]] \n] {lindex [split $line /] end}]
  close $handle
  file delete $list
  return [lsort [lsearch -all -inline -not $names ""]]
}
if {[catch {
  yosys read_slang {*}$::env(RTL_FILES) scripts/port_cone_cells.sv --top bejar_cvk
  yosys hierarchy -top bejar_cvk
  yosys proc
  yosys flatten
  yosys memory_map
  yosys opt_clean
} message]} {
  verdict 0 "the run stopped: $message"
}
foreach port [concat $from $to] {
  if {[llength [selected $port]] == 0} {
    verdict 0 "no port matches $port"
  }
}
# each list as one union on the selection stack
proc union {patterns} {
  set expression [list [lindex $patterns 0]]
  foreach pattern [lrange $patterns 1 end] {
    lappend expression $pattern %u
  }
  return $expression
}
set reached [selected [concat [union $from] [list %co*$stop] [union $to] [list %i]]]
if {[llength $reached]} {
  verdict 0 "a combinational path runs from $::env(CONE_FROM) to [join $reached {, }]"
}
verdict 1 "no combinational path from $::env(CONE_FROM) to $::env(CONE_TO)"
