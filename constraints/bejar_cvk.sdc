# mode, as the sign-off run sets it
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "bejar_cvk.sdc: unknown mode $sdc_mode, expected func or shift"
}

# sign-off helper, sdc.tcl in the folder above the signoff command's bin folder
if {[info commands auto_execok] ne ""} {
    set signoff_command [lindex [auto_execok signoff] 0]
    if {$signoff_command eq ""} {
        error "bejar_cvk.sdc: no signoff command on PATH, so the port budgets can't be set"
    }
    while {[file type $signoff_command] eq "link"} {
        set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
    }
    set signoff_home [file dirname [file dirname $signoff_command]]
} elseif {[info exists ::env(SIGNOFF_HOME)]} {
    # The synthesis SDC reader has neither auto_execok nor readlink, so the
    # make recipe resolves the command and passes its folder.
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    error "bejar_cvk.sdc: can't locate the signoff command"
}
set signoff_helper [file join $signoff_home sdc.tcl]
if {![file isfile $signoff_helper]} {
    error "bejar_cvk.sdc: the sign-off SDC helper $signoff_helper is missing"
}
source $signoff_helper

# speed grade, as the level's sign-off configuration or the flow sets it
# The fast grade runs vclk at 841 ps in func (plan, section "Fast speed
# grade") and gives hrst_n the AHB budget. The standard grade is that of
# the released levels.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    set speed_grade standard
}
if {$speed_grade ni {standard fast}} {
    error "bejar_cvk.sdc: unknown speed grade $speed_grade, expected standard or fast"
}
set func_vclk_period [expr {$speed_grade eq "fast" ? 841 : 909}]

# clocks
if {$sdc_mode eq "func"} {
    set vclk_period $func_vclk_period
    set hclk_period 2500
} else {
    set vclk_period 10000
    set hclk_period 10000
}
create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks vclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {vclk hclk}]

# The vclk duty cycle may lie anywhere from 48% to 52%, so paths between
# opposite edges (the lattice read) get 2% of the functional period more
# setup uncertainty: 18 ps at 909 ps, 17 ps at 841 ps.
set duty_allowance [expr {round(0.02 * $func_vclk_period)}]
set edge_uncertainty [expr {27 + $duty_allowance}]
set_clock_uncertainty -setup $edge_uncertainty -rise_from [get_clocks vclk] -fall_to [get_clocks vclk]
set_clock_uncertainty -setup $edge_uncertainty -fall_from [get_clocks vclk] -rise_to [get_clocks vclk]
set_clock_uncertainty -hold 8 -rise_from [get_clocks vclk] -fall_to [get_clocks vclk]
set_clock_uncertainty -hold 8 -fall_from [get_clocks vclk] -rise_to [get_clocks vclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The lattice macros have a typical view only, so they carry 10%. The
# level's configuration or the flow names the macro when it isn't the
# 64-bit one.
if {[info exists ::LATTICE_MACRO]} {
    set lattice_macro $::LATTICE_MACRO
} elseif {[info exists ::env(LATTICE_MACRO)]} {
    set lattice_macro $::env(LATTICE_MACRO)
} else {
    set lattice_macro fakeram_256x64
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$lattice_macro]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$lattice_macro]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports key_*]

# test_mode and scan_en are held at 0 in functional mode and at 1 in scan shift
set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# budgets in ps, against the mean clock arrival at the registers
if {$sdc_mode eq "func"} {
    set pixel_budget 365
    set key_budget 410
    set ahb_budget 1250
    set vclk_budget [expr {0.4 * $vclk_period}]
    set hclk_budget [expr {0.4 * $hclk_period}]
} else {
    set pixel_budget 3000
    set key_budget 3000
    set ahb_budget 3000
    set vclk_budget 3000
    set hclk_budget 3000
}
set vclk_edge [at_mean_arrival vclk]
set hclk_edge [at_mean_arrival hclk]

# pixel input
set_input_delay {*}$vclk_edge -max $pixel_budget [get_ports pix_*]
set_input_delay {*}$vclk_edge -min 0 [get_ports pix_*]

# key output
set_output_delay {*}$vclk_edge -max $key_budget [get_ports key_*]
set_output_delay {*}$vclk_edge -min 0 [get_ports key_*]

# AHB slave and its reset
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# hrst_n budget, as the level's sign-off configuration or the flow sets it
# The released levels give hrst_n 40% of the hclk period (hclk, the
# default). The fast grade and the reset path ECO revisions give it the AHB
# budget (ahb), since the fabric releases it from a register on an hclk edge
# like the AHB inputs (plan, section "Reset path ECO (release 1.3)").
if {[info exists ::HRST_BUDGET]} {
    set hrst_setting $::HRST_BUDGET
} elseif {[info exists ::env(HRST_BUDGET)]} {
    set hrst_setting $::env(HRST_BUDGET)
} else {
    set hrst_setting hclk
}
if {$hrst_setting ni {hclk ahb}} {
    error "bejar_cvk.sdc: unknown hrst_n budget $hrst_setting, expected hclk or ahb"
}
set hrst_budget [expr {$hrst_setting eq "ahb" ? $ahb_budget : $hclk_budget}]
set_input_delay {*}$hclk_edge -max $hrst_budget [get_ports hrst_n]
set_input_delay {*}$hclk_edge -min 0 [get_ports hrst_n]

# scan map, as the level's sign-off configuration or the flow sets it
# The released levels shift chains 0 to 6 on vclk and chain 7 on hclk. The
# revision C0 shifts chains 6 and 7 on hclk (plan, section "Scan and hold
# recovery, revision C0 (release 1.6)").
if {[info exists ::SCAN_MAP]} {
    set scan_map $::SCAN_MAP
} elseif {[info exists ::env(SCAN_MAP)]} {
    set scan_map $::env(SCAN_MAP)
} else {
    set scan_map released
}
if {$scan_map ni {released c0}} {
    error "bejar_cvk.sdc: unknown scan map $scan_map, expected released or c0"
}
set hclk_chains [expr {$scan_map eq "c0" ? {6 7} : {7}}]
set vclk_scan_in {}
set vclk_scan_out {}
set hclk_scan_in {}
set hclk_scan_out {}
for {set scan_chain 0} {$scan_chain < 8} {incr scan_chain} {
    set scan_clock [expr {$scan_chain in $hclk_chains ? "hclk" : "vclk"}]
    lappend ${scan_clock}_scan_in "scan_in\[$scan_chain\]"
    lappend ${scan_clock}_scan_out "scan_out\[$scan_chain\]"
}

# scan ports
set vclk_scan_in [get_ports $vclk_scan_in]
set vclk_scan_out [get_ports $vclk_scan_out]
set_input_delay {*}$vclk_edge -max $vclk_budget [concat $vclk_scan_in [get_ports {test_mode scan_en}]]
set_input_delay {*}$vclk_edge -min 0 [concat $vclk_scan_in [get_ports {test_mode scan_en}]]
set_output_delay {*}$vclk_edge -max $vclk_budget $vclk_scan_out
set_output_delay {*}$vclk_edge -min 0 $vclk_scan_out
set_input_delay {*}$hclk_edge -max $hclk_budget [get_ports $hclk_scan_in]
set_input_delay {*}$hclk_edge -min 0 [get_ports $hclk_scan_in]
set_output_delay {*}$hclk_edge -max $hclk_budget [get_ports $hclk_scan_out]
set_output_delay {*}$hclk_edge -min 0 [get_ports $hclk_scan_out]

# crossings and the asynchronous reset, bounded by one functional vclk
# period of the level, in both modes
set crossing_bound $func_vclk_period

# vrst_n is asserted at the reset synchronizer whatever the clock does, and
# released through it, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports vrst_n]
set_false_path -hold -from [get_ports vrst_n]

# two-flop synchronizers: enable, commit, sample arm and done, link reset,
# reload and active
# Each first stage takes one level from the other clock, and only its delay is bounded.
set vclk_sync_inputs [get_cells {u_clock_ctrl.u_sync_*.sync_q1*}]
set hclk_sync_inputs [get_cells {u_ahb_regs.u_sync_*.sync_q1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $vclk_sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $vclk_sync_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks vclk] -to $hclk_sync_inputs
set_false_path -hold -from [get_clocks vclk] -to $hclk_sync_inputs

# lattice queue pointers
# The pointers are Gray coded, so a bound of one vclk period keeps the skew
# between their bits under one cycle of either clock.
set write_pointer [get_cells {u_queue.write_gray*}]
set read_pointer [get_cells {u_queue.read_gray*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to [get_cells {u_queue.g_write_sync*.sync_q1*}]
set_false_path -hold -from $write_pointer -to [get_cells {u_queue.g_write_sync*.sync_q1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to [get_cells {u_queue.g_read_sync*.sync_q1*}]
set_false_path -hold -from $read_pointer -to [get_cells {u_queue.g_read_sync*.sync_q1*}]

# lattice queue words
# An entry is written before the write pointer that shows it, and is read
# only after that pointer has passed the synchronizer.
set queue_words [get_cells {u_queue.entry*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $queue_words -to [get_clocks vclk]
set_false_path -hold -from $queue_words -to [get_clocks vclk]

# parameter words
# The hclk words hold from before the synchronized commit request until its
# acknowledge, so the vclk copies load settled values.
set parameter_words [get_cells {
    u_ahb_regs.coef* u_ahb_regs.offset* u_ahb_regs.center_* u_ahb_regs.weight_*
    u_ahb_regs.inner* u_ahb_regs.outer* u_ahb_regs.gain* u_ahb_regs.back_* u_ahb_regs.idle_cycles*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from $parameter_words -to [get_clocks vclk]
set_false_path -hold -from $parameter_words -to [get_clocks vclk]

# sample rectangle
# Writes to SAMPLE_X and SAMPLE_Y are refused while a sample is armed, so
# the rectangle holds while the sampler reads it.
set sample_rectangle [get_cells {u_ahb_regs.sample_x* u_ahb_regs.sample_y*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $sample_rectangle -to [get_clocks vclk]
set_false_path -hold -from $sample_rectangle -to [get_clocks vclk]

# sample results
# The sums hold while done and reach the read data only behind the
# synchronized done, so they are bounded by the bus cycle less its budget.
set sample_results [get_cells {u_sampler.count* u_sampler.sum_*}]
set_max_delay $hclk_period -ignore_clock_latency -from $sample_results -to [get_ports ahb_hrdata*]
set_false_path -hold -from $sample_results -to [get_ports ahb_hrdata*]
