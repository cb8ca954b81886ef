# steps that the floorplans of both outlines share: the netlist and its
# areas, the lattice banks, taps, pins and the root clock gates
source flow/platform.tcl
set results $::env(RESULTS_DIR)

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# the die around a core of the given size, with a margin of whole sites and
# rows that keeps the rows and tracks on the grid
proc make_outline {width height} {
  global core_width core_height core_rows die_width die_height site site_width row_height platform_dir
  global block dbu core_llx core_lly core_urx core_ury cell_area macro_area
  set core_width $width
  set core_height $height
  set core_rows [expr {round($core_height / $row_height)}]
  set margin_x [expr {20 * $site_width}]
  set margin_y [expr {4 * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  set core [$block getCoreArea]
  set core_llx [expr {double([$core xMin]) / $dbu}]
  set core_lly [expr {double([$core yMin]) / $dbu}]
  set core_urx [expr {double([$core xMax]) / $dbu}]
  set core_ury [expr {double([$core yMax]) / $dbu}]
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" \
    $die_width $die_height $core_width $core_height $core_rows]
  puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.3f" \
    $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# lattice banks
# the bank number is the one index in 0..7 that the hierarchy gives each
# macro, such as the generate index of its wrapper
proc lattice_banks {} {
  global macros
  set banks {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getMaster] ne [[ord::get_db] findMaster $::lattice_macro] || ![regexp {^u_lattice[./]} $name]} {
      continue
    }
    set numbers [lsort -unique -integer [regexp -all -inline {[0-9]+} [string range $name 9 end]]]
    set index {}
    foreach number $numbers {
      if {$number <= 7} {
        lappend index $number
      }
    }
    if {[llength $index] != 1} {
      utl::error FLW 1 "no single bank number in macro name $name"
    }
    dict set banks $index $inst
  }
  if {[dict size $banks] != 8 || [llength $macros] != 8} {
    utl::error FLW 2 "expected banks 0 to 7 as the only macros, found [dict keys $banks] of [llength $macros] macros"
  }
  return $banks
}

# rows and taps
proc place_taps {} {
  global block dbu
  set tap_master TAPCELL_ASAP7_75t_R
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 1.0 -halo_width_y 0.54

  # every site must lie within 30 um of a tap in its own row, which also
  # covers the short rows in the pin channels
  set tap_reach [expr {round(30.0 * $dbu)}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set far {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centers {}
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend centers $x
        }
      }
    }
    if {![llength $centers]} {
      lappend far [$row getName]
      continue
    }
    set centers [lsort -integer $centers]
    set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
      set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    if {$reach > $tap_reach} {
      lappend far [$row getName]
    }
  }
  if {[llength $far]} {
    utl::error FLW 4 "[llength $far] rows have sites beyond 30 um of a tap: [lrange $far 0 9]"
  }
}

# pins
# pixels enter on the west edge around the clock, keys leave on the east
# edge, and the fabric and test ports take the south edge from its west end
# to south_end
proc place_edge_pins {edge layer ports from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc place_pins {south_end} {
  global block core_llx core_lly core_ury
  set west {}
  set east {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      pix_* - vclk - vrst_n { lappend west $name }
      key_* { lappend east $name }
      ahb_* - hclk - hrst_n - test_mode - scan_en - scan_in* - scan_out* { lappend south $name }
      default { utl::error FLW 3 "port $name has no edge" }
    }
  }

  set pixels [lsort -dictionary [lsearch -all -inline $west pix_rgb*]]
  set west [concat [lrange $pixels 0 17] pix_valid pix_sof pix_eol vclk vrst_n [lrange $pixels 18 end]]
  place_edge_pins west M4 $west [expr {$core_lly + 2}] [expr {$core_ury - 2}]
  place_edge_pins east M4 [lsort -dictionary $east] [expr {$core_lly + 2}] [expr {$core_ury - 2}]

  set fabric [concat hclk hrst_n [lsort -dictionary [lsearch -all -inline $south ahb_*]]]
  set test test_mode
  foreach chain {0 1 2 3 4 5 6 7} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend test scan_en
  place_edge_pins south M5 [concat $fabric $test] [expr {$core_llx + 1}] [expr {$south_end - 1}]
}

# clock gates
# the three gates sit beside the vclk port, so that the gated branches
# split within a few microns of the root
proc place_clock_gates {} {
  global block dbu core_llx core_lly row_height
  set vclk_y [expr {double([[[$block findBTerm vclk] getBBox] yCenter]) / $dbu}]
  set vclk_net [[$block findBTerm vclk] getNet]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $vclk_net} {
      lappend gates $inst
    }
  }
  set row_index [expr {int(($vclk_y - $core_lly) / $row_height) - [llength $gates] / 2}]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set row_y [expr {round(($core_lly + $row_index * $row_height) * $dbu)}]
    set x [expr {round(($core_llx + 2.16) * $dbu)}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $row_y && [[$row getBBox] xMin] <= $x} {
        set orient [$row getOrient]
      }
    }
    set width [[$gate getMaster] getWidth]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box yMin] == $row_y && [$box xMax] > $x && [$box xMin] < $x + $width} {
        set x [$box xMax]
      }
    }
    $gate setOrient $orient
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    incr row_index
  }
}
