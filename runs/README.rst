Runs
====

Each row is one run of the flow that decided something. Timing is at SS
with 5% on-chip variation and the SDC's uncertainty. WNS and TNS are for vclk
unless the record says otherwise, and hold is the worst hold slack. The
record of each run gives the reports' lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 370ee52
     - synthesis, ``WEIGHT_BITS`` 5 to 8
     - -29.8 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r02 <r02_trial_placement.rst>`_
     - 041a951
     - detailed placement
     - +22.3
     - 0
     - -8.1 (before the clock tree)
     - n/a
     - n/a
     - 17,884.8
   * - `r03 <r03_first_route.rst>`_
     - 70868eb
     - GDS, whole sign-off
     - +30.3 (sign-off)
     - 0
     - +8.5 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r04 <r04_crossings.rst>`_
     - a6f8d95
     - crossings and structure on the routed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,884.8
   * - `r05 <r05_whole_signoff.rst>`_
     - 5a87fb3
     - GDS, whole sign-off and own checks
     - +28.2 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r06 <r06_mutants_and_freeze.rst>`_
     - ae59df4
     - mutation check, RTL freeze at 50bf8be
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r07 <r07_signed_off.rst>`_
     - ae59df4
     - whole sign-off, recorded: SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r08 <r08_clean_rebuild.rst>`_
     - 58b1c61
     - clean checkout to sign-off: SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r09 <r09_final_bench.rst>`_
     - e54c346
     - whole sign-off and own checks: SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r10 <r10_new_lock.rst>`_
     - 818d46c
     - new lock, random-start resets, clean checkout to sign-off: SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r11 <r11_kit_update.rst>`_
     - 395c4a5
     - kit update and its check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r12 <r12_eco.rst>`_
     - 260b550
     - ECO: paths at the new capacitance, hold repair, GDS
     - +25.7 (sign-off, updated kit)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r13 <r13_both_levels.rst>`_
     - b8178c6
     - both levels from a clean checkout: SIGNOFF PASS at both
     - +28.2 frozen, +25.7 ECO (sign-off)
     - 0
     - +7.3 frozen, +9.7 ECO (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r14 <r14_release.rst>`_
     - b8178c6
     - ``signoff run --release`` on both levels: release 1.0
     - +28.2 frozen, +25.7 ECO (sign-off)
     - 0
     - +7.3 frozen, +9.7 ECO (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r15 <r15_compact_derivative.rst>`_
     - 69550dc
     - compact derivative: synthesis on the updated kit, floorplan trials at
       global route, GDS, whole sign-off
     - +25.9 (sign-off, updated kit)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 14,580.0
   * - `r16 <r16_three_levels.rst>`_
     - 9d4c489
     - the three levels from a clean checkout, SIGNOFF PASS at each, release
       runs: release 1.1
     - +28.2 frozen, +25.7 ECO, +25.9 compact (sign-off)
     - 0
     - +7.3 frozen, +9.7 ECO, +11.3 compact (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO), 14,580.0 (compact)
   * - `r17 <r17_fast_judgement.rst>`_
     - c41c073, 6d97a86
     - fast speed grade: the released RTL placed at 841 ps on the updated
       kit and judged, then the grade's RTL placed and routed
     - +18.6 placed (released RTL), +7.2 placed and +14.2 routed (grade's
       RTL, the flow's timing); hclk -143.3 placed before the change
     - -839.7 (hclk, before the change), 0 after
     - -9.8 placed, before repair; +11.2 routed (flow, FF)
     - 0
     - n/a
     - 17,884.8
   * - `r18 <r18_hrst_released.rst>`_
     - c41c073
     - ``hrst_n`` at the AHB budget of 1.25 ns on the three released
       databases (timing report, nothing changed)
     - hclk -170.0 frozen, -170.3 ECO, -165.7 compact at 1.25 ns
     - n/a
     - +25.1, +25.2, +28.7 (paths from ``hrst_n``, FF)
     - n/a
     - n/a
     - 17,884.8 (frozen, ECO), 14,580.0 (compact)
   * - `r19 <r19_fast_signoff.rst>`_
     - 6d97a86
     - fast speed grade: GDS, whole sign-off, own checks, hand-off timing
       fixed for clock-gated shift paths
     - +19.8 (sign-off, updated kit, 841 ps)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0
     - 17,884.8
   * - `r20 <r20_four_levels.rst>`_
     - acdbbf8
     - the four levels from a clean checkout, SIGNOFF PASS at each, release
       runs: release 1.2
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast (sign-off)
     - 0
     - +7.3 frozen, +9.7 ECO, +11.3 compact, +12.6 fast (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast), 14,580.0 (compact)
   * - `r21 <r21_reset_path_eco.rst>`_
     - f16238a
     - the reset path ECO on the ECO and compact databases, SIGNOFF PASS at
       both (``--record``); three failed attempts listed
     - +25.7 ``bejar_cvk_eco2``, +25.9 ``bejar_cvk_compact_eco`` (sign-off)
     - 0
     - +11.7, +11.9 (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (eco2), 14,580.0 (compact_eco)
   * - `r22 <r22_six_levels.rst>`_
     - c7346d9
     - the six levels from a clean checkout, SIGNOFF PASS at each, release
       runs: release 1.3
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast, +25.7 eco2,
       +25.9 compact_eco (sign-off)
     - 0
     - +7.3, +9.7, +11.3, +12.6, +11.7, +11.9 (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast, eco2), 14,580.0 (compact, compact_eco)
   * - `r23 <r23_power_baseline.rst>`_
     - 538a813 (working tree)
     - power baseline of ``bejar_cvk_compact_eco`` before the idle power
       work: standard-cell power by group, clock domain, unit and hclk
       register group, idle 1.854 mW and full load 14.535 mW (report,
       nothing changed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,580.0
   * - `r24 <r24_idle_power_derivative.rst>`_
     - a309217
     - idle power derivative ``bejar_cvk_lp``: 36 hclk clock gates, gating
       proof, layout in the compact outline with a hold ECO on the detailed
       routes, GDS and views, sign-off timing and own checks, idle 1.183 mW
       and full load 13.729 mW; four attempts listed
     - +29.7 (sign-off, updated kit)
     - 0
     - +12.3 (sign-off, FF)
     - 1 (placed)
     - 0 (router)
     - 14,580.0
   * - `r25 <r25_seven_levels.rst>`_
     - dc03484
     - the seven levels from a clean checkout (``make -j 2 signoff``, 82
       minutes): SIGNOFF PASS at each, all 57 own checks, the six released
       final DEFs unchanged; release runs of the seven configurations; CI
       on a clean clone
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast (841 ps),
       +25.7 eco2, +25.9 compact_eco, +29.7 lp (sign-off)
     - 0
     - +7.3, +9.7, +11.3, +12.6, +11.7, +11.9, +12.3 (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast, eco2), 14,580.0 (compact, compact_eco, lp)
   * - `r26 <r26_spares_and_metal_eco.rst>`_
     - 982f644 (working tree, flow committed in d969e0e)
     - base ``bejar_cvk_lp_b0`` with 684 spares in 57 groups (three group
       arrangements judged at placement, the first kept) and its metal-only
       revision ``bejar_cvk_lp_b1``: 32 spares used, 66 nets rerouted on M2
       to M4, layers M2 V1 V2 M3 V3 M4 changed; two mappings of the
       ``key_valid`` buffer, the second kept; SIGNOFF PASS with ``--record``
       at both levels and every own check
     - +32.0, +32.0 (sign-off)
     - 0
     - +12.5, +12.5 (sign-off, FF)
     - 0 (placed, attempt 1)
     - 0 (router)
     - 14,580.0
   * - `r27 <r27_nine_levels.rst>`_
     - 693cba8
     - the nine levels from a clean checkout (``make -j 2 signoff``, 146
       minutes): SIGNOFF PASS at each, all 73 own checks, the seven released
       final DEFs unchanged; release runs of the nine configurations; CI on
       clean clones (21 min 54 s with four misses, then 19 min 54 s)
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast (841 ps),
       +25.7 eco2, +25.9 compact_eco, +29.7 lp, +32.0 lp_b0, +32.0 lp_b1
       (sign-off)
     - 0
     - +7.3, +9.7, +11.3, +12.6, +11.7, +11.9, +12.3, +12.5, +12.5
       (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast, eco2), 14,580.0 (compact, compact_eco,
       lp, lp_b0, lp_b1)
   * - `r28 <r28_scan_and_hold_recovery.rst>`_
     - f8533e8 (a), eea5062 (b, c), e559e7f (d, kept)
     - the all-layer revision ``bejar_cvk_lp_c0``: eight single-clock chains
       ordered after the tree by clock leaf within a 6 ps window, hold cells
       at margins of 12 ps (D) and 12.5 ps (SI); four layouts judged by the
       drop-in clock arrival rule, the fourth kept; SIGNOFF PASS with
       ``--record`` and every own check; 370 hold cells, 23.1 um2
     - +30.9 (sign-off)
     - 0
     - +10.9 (sign-off, FF)
     - 1 (placed, d), 0 routed
     - 0 (router)
     - 14,580.0
   * - `r29 <r29_ten_levels.rst>`_
     - 155d02d
     - the ten levels from a clean checkout (``make -j 2 signoff``, 174
       minutes): SIGNOFF PASS at each, all 81 own checks, the nine released
       final DEFs unchanged, C0 byte-identical to r28; release runs of the
       ten configurations; CI on a clean clone (20 min 5 s)
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast (841 ps),
       +25.7 eco2, +25.9 compact_eco, +29.7 lp, +32.0 lp_b0, +32.0 lp_b1,
       +30.9 lp_c0 (sign-off)
     - 0
     - +7.3, +9.7, +11.3, +12.6, +11.7, +11.9, +12.3, +12.5, +12.5, +10.9
       (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast, eco2), 14,580.0 (compact, compact_eco,
       lp, lp_b0, lp_b1, lp_c0)
   * - `r30 <r30_sixteen_macros.rst>`_
     - 743f630 (c, kept)
     - the derivative ``bejar_cvk_m32``: channel 7.56 um from the strap
       pitch and tap halo, M5 at 1.35 um over the macros from the IR
       estimate, three floorplans (channels open, read registers fenced,
       channels blocked, kept); SIGNOFF PASS with ``--record`` and every own
       check; full load 13.661 mW
     - +24.2 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - 0 (placed, c)
     - 0 (router)
     - 14,580.0
   * - `r31 <r31_eleven_levels.rst>`_
     - dccc567
     - the eleven levels from a clean checkout (``make -j 2 signoff``, 166
       minutes): SIGNOFF PASS at each, all 90 own checks, the ten released
       final DEFs unchanged, the derivative byte-identical to r30; release
       runs of the eleven configurations; CI on clean clones (20 min 39 s,
       and 33 min 21 s on a loaded machine)
     - +28.2 frozen, +25.7 ECO, +25.9 compact, +19.8 fast (841 ps),
       +25.7 eco2, +25.9 compact_eco, +29.7 lp, +32.0 lp_b0, +32.0 lp_b1,
       +30.9 lp_c0, +24.2 m32 (sign-off)
     - 0
     - +7.3, +9.7, +11.3, +12.6, +11.7, +11.9, +12.3, +12.5, +12.5, +10.9,
       +11.6 (sign-off, FF)
     - 0
     - 0
     - 17,884.8 (frozen, ECO, fast, eco2), 14,580.0 (compact, compact_eco,
       lp, lp_b0, lp_b1, lp_c0, m32)
   * - `r32 <r32_handshake_mends.rst>`_
     - 168d6be to 798627d
     - handshake mends (release 1.8) in the five current levels: directed
       benches fail the unmended and pass the mended RTL; new layouts of C0
       (drop-in missed by 21.8 ps at SS) and m32 (16 gcell edges over at
       placement) not kept; fast by a new layout, eco2, compact_eco, C0 and
       m32 by ECO; SIGNOFF PASS with ``--record`` at each, own checks passed
     - +25.2 fast (841 ps), +25.7 eco2, +25.9 compact_eco, +30.9 lp_c0,
       +24.1 m32 (sign-off)
     - 0
     - +12.8, +11.6, +11.8, +10.9, +11.6 (sign-off, FF)
     - 0 (fast at placement; the ECO levels keep their start's)
     - 0
     - 17,884.8 (fast, eco2), 14,580.0 (compact_eco, lp_c0, m32)
   * - `r33 <r33_release_1_8.rst>`_
     - ed03d78
     - release 1.8 from a clean checkout: all eleven levels built; the five
       of release 1.8 signed off again (SIGNOFF PASS, DEFs byte-identical to
       r32) with their own checks; the superseded six and the ECOs' start
       layouts byte-identical to their releases; ``make signoff`` stopped
       after the builds for time, no release runs
     - +25.2 fast (841 ps), +25.7 eco2, +25.9 compact_eco, +30.9 lp_c0,
       +24.1 m32 (sign-off)
     - 0
     - +12.8, +11.6, +11.8, +10.9, +11.6 (sign-off, FF)
     - n/a
     - 0
     - as r32
   * - `r34 <r34_release_1_8_signoff.rst>`_
     - 62e4264 (build inputs of ed03d78)
     - ``make -j 2 signoff`` from a clean checkout to its end: SIGNOFF PASS
       at all eleven levels, 90 own checks passed, every release's DEFs
       byte-identical; release runs of the five levels of release 1.8
       passed; CI 73 of 73
     - +28.2 frozen to +32.0 lp_b1; release 1.8 as r33 (sign-off)
     - 0
     - +7.3 frozen to +12.8 fast (sign-off, FF)
     - n/a
     - 0
     - as r32 and r33
