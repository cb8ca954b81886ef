set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set_thread_count 8

# slow corner: LVT and SLVT logic, LVT sequential cells and clock gates, macro last
# The RVT buffers are read only as the ports' driving cell.
# SYNTH_LIB_DIR names the updated kit's Liberty for the compact derivative;
# without it the installed kit is read. A library is found as .lib or .lib.gz,
# since the installed kit compresses most of them and the updated copy none.
if {[info exists ::env(SYNTH_LIB_DIR)] && $::env(SYNTH_LIB_DIR) ne ""} {
    set lib_dir $::env(SYNTH_LIB_DIR)
} else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
proc kit_lib {name} {
    global lib_dir
    set files [glob -nocomplain $lib_dir/$name.lib $lib_dir/$name.lib.gz]
    if {[llength $files] != 1} {
        error "expected one library $name in $lib_dir, found [llength $files]"
    }
    return [lindex $files 0]
}
set libs {}
foreach vt {LVT SLVT} {
    lappend libs [kit_lib asap7sc7p5t_AO_${vt}_SS_nldm_211120]
    lappend libs [kit_lib asap7sc7p5t_OA_${vt}_SS_nldm_211120]
    lappend libs [kit_lib asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122]
    lappend libs [kit_lib asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120]
}
lappend libs [kit_lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123]
lappend libs [kit_lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122]
if {[info exists ::env(LATTICE_MACRO)] && $::env(LATTICE_MACRO) ne ""} {
    lappend libs [kit_lib $::env(LATTICE_MACRO)]
} else {
    lappend libs [kit_lib fakeram_256x64]
}
read_liberty $libs

# platform exclusions, flops without a scan twin so that every flop maps to
# DFFHQN, and RVT
# The SLVT sequential library is never read, because the kit update bans its cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}

# registers keep their names and polarity, for the sign-off RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design $::env(RTL_FILES)

set SIGNOFF_MODE func
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FILE)

# clock gates and the reset bypass of the RTL, kept as instantiated
set_dont_touch [get_cells -hierarchical -filter {liberty_cell != "" && ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -filter {liberty_cell != "" && ref_name =~ AO22x1_*}]

synthesize -stages $results/1_synth.stages
write_netlist $results/1_synth.v

report_results > $results/1_synth.results.txt
report_estimate -path_count 4 > $results/1_synth.estimate.txt
report_cell_usage -flat > $results/1_synth.usage.txt
foreach clock {vclk hclk} {
    report_checks -to [get_clocks $clock] -path_count 10 > $results/1_synth.$clock.txt
}

# cells by threshold voltage and kind, and the instances that the kit update
# would ban: sub-unit-drive AOI and OAI of six inputs or more, SLVT sequential
set vt_names {L LVT SL SLVT R RVT}
set tally [dict create cells 0 LVT 0 SLVT 0 RVT 0 macros 0 flops 0 latches 0 clock_gates 0 banned 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr tally cells
    set vt ""
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr tally [dict get $vt_names $vt]
    } elseif {[string match fakeram* $master]} {
        dict incr tally macros
    }
    set sequential 1
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr tally flops
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        dict incr tally latches
    } elseif {[regexp {^ICG} $master]} {
        dict incr tally clock_gates
    } else {
        set sequential 0
    }
    if {$sequential && $vt eq "SL"} {
        dict incr tally banned
    } elseif {[regexp {^[AO][AO]I(\d+)xp\d+_} $master -> groups]} {
        set inputs [expr [join [split $groups ""] +]]
        if {$inputs >= 6} {
            dict incr tally banned
        }
    }
}
set cells [dict get $tally cells]
set standard [expr {$cells - [dict get $tally macros]}]
set report [open $results/1_synth.cells.txt w]
puts $report [format "%-28s %8d" "cells" $cells]
puts $report [format "%-28s %8d" "standard cells" $standard]
foreach vt {LVT SLVT RVT} {
    set count [dict get $tally $vt]
    puts $report [format "%-28s %8d  %5.1f%%" "$vt cells" $count [expr {100.0 * $count / $standard}]]
}
puts $report [format "%-28s %8d" "macros" [dict get $tally macros]]
puts $report [format "%-28s %8d" "flip-flops" [dict get $tally flops]]
puts $report [format "%-28s %8d" "latches" [dict get $tally latches]]
puts $report [format "%-28s %8d" "clock gates" [dict get $tally clock_gates]]
puts $report [format "%-28s %8d" "banned by the kit update" [dict get $tally banned]]
close $report
