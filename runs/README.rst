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
