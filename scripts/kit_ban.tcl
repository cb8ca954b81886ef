source scripts/own_check.tcl
set check kit-ban

if {[catch {
  set netlist [input_file OWN_NETLIST]

  # the cells that the kit update bans, one a line
  set list_file [input_file KIT_BANNED]
  set banned_cells {}
  foreach line [split [read_text $list_file] \n] {
    set cell [string trim $line]
    if {$cell eq ""} {
      continue
    }
    if {![regexp {^\w+_ASAP7_75t_(R|L|SL|SRAM)$} $cell]} {
      error "unreadable line in $list_file: $line"
    }
    dict set banned_cells $cell 1
  }
  if {[dict size $banned_cells] == 0} {
    error "no cells in $list_file"
  }

  # The netlist predates the update, so it is linked with the installed
  # kit, which still holds the banned cells.
  read_kit_lefs
  read_verilog $netlist
  link_design bejar_cvk

  set banned {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $banned_cells $name]} {
      lappend banned "[$inst getName] ($name)"
    }
  }

  foreach instance [lrange $banned 0 9] {
    puts "banned: $instance"
  }
  result $check [expr {[llength $banned] == 0}] [format \
    "%d instances banned by the kit update, of %d cells in its list" \
    [llength $banned] [dict size $banned_cells]]
} message]} {
  result $check 0 "can't run: $message"
}
