# settings from the make target
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name names no file: $path"
  }
  return $path
}

# the lattice macro of the level
set lattice_macro fakeram_256x64
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
  set lattice_macro $::env(LATTICE_MACRO)
}

# the kit's views, for a netlist or a DEF
proc read_kit_lefs {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  foreach lef "asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef $::lattice_macro.lef" {
    read_lef $lef_dir/$lef
  }
}

# the one result line of a check
# A miss and a check that can't run both end with a non-zero exit.
proc result {check passed figure} {
  puts "OWN $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

# simulator runs
# The command comes from the tools' make include, with {top} and {files}
# to fill in. A run that exceeds its time limit is killed and fails.
proc simulate {top files plusargs log seconds} {
  set command [string map [list "{top}" $top "{files}" $files] [setting OWN_SIM_RUN]]
  # the level's own run settings, such as the fast grade's vclk period
  if {[info exists ::env(OWN_PLUSARGS)]} {
    lappend plusargs {*}$::env(OWN_PLUSARGS)
  }
  set status 0
  if {[catch {exec timeout $seconds {*}$command {*}$plusargs >& $log} message]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      error "simulator did not start: $message"
    }
    set status [lindex $::errorCode 2]
  }
  if {$status == 124} {
    error "simulation of $top timed out after $seconds s, see $log"
  }
  return $status
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_list {path items} {
  set file [open $path w]
  puts $file [join $items \n]
  close $file
}
