set stage_dir $::env(SLVT_STAGE_DIR)
set table_dir $::env(SLVT_TABLE_DIR)
set stages $::env(SLVT_STAGES)
set netlist $::env(SYNTH_NETLIST)
set db [ord::get_db]

proc fail {message} {
  puts "FAIL slvt breakdown: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no stage file $path"
  }
}

# one row per instance: name, master, LEF class, area, and whether an
# output drives a clock net
proc write_cells {stage} {
  global table_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $table_dir/$stage.tsv w]
  puts $file "name\tmaster\tclass\tarea\tclock"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    puts $file [format "%s\t%s\t%s\t%.5f\t%d" [$inst getName] [$master getName] [$master getType] \
      [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}] $clock]
  }
  close $file
}

# driver to load pairs of the signal nets, for the units of unnamed logic
proc write_loads {stage} {
  global table_dir
  set file [open $table_dir/${stage}_loads.tsv w]
  puts $file "driver\tload\tpin"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach driver $drivers {
      foreach load $loads {
        puts $file "$driver\t[join $load \t]"
      }
    }
  }
  close $file
}

# stage databases
# A session holds one database, so the chip of each stage is dropped before
# the next one is read.
file mkdir $table_dir
foreach stage $stages {
  set path $stage_dir/$stage.odb
  need_file $path
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  if {[catch {read_db $path} message]} {
    fail "unreadable database $path: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  write_cells $stage
  puts "slvt breakdown: $stage, [llength [[ord::get_db_block] getInsts]] instances"
}
write_loads [lindex $stages end]

# synthesized netlist
# it is linked against the libraries that the last database brought
need_file $netlist
odb::dbChip_destroy [$db getChip]
if {[catch {read_verilog $netlist; link_design $::env(DESIGN_NAME)} message]} {
  fail "unreadable netlist $netlist: $message"
}
write_cells 1_synth
puts "slvt breakdown: 1_synth, [llength [[ord::get_db_block] getInsts]] instances"
