r29: the ten levels from a clean checkout, and release 1.6
==========================================================

``make -j 2 signoff`` ran in a clean clone of commit 155d02d inside the
project's tree (so the lock check applies), with build/ linked to an empty
folder, on 8 threads a run, two levels' sign-off side by side, in
174 minutes (``rc 0 in 10457 s``). The release runs below shared the machine with
it from the first verdict on. It built the ten levels with their hand-off
views and the equivalence of each level's netlists, ran the sign-off and the
own checks of each level, and compared the nine released levels' final DEFs
with the sums of releases 1.0 to 1.5.

A first clean run, of commit b18d59b, stopped in the hand-off of the
frozen, compact and fast levels: the clock arrival figure, which the
hand-off also runs in shift mode, had taken the new vclk register groups
there, and the released levels' vclk root gates pass no edge in the timer
in that mode (``domain error: argument not in valid range``). The groups
are now taken for the own check alone (commit 155d02d), and the run was
started again.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Die (um2)
   * - ``bejar_cvk``
     - SIGNOFF PASS, 29 passed
     - +28.2 ps
     - +7.3 ps
     - 18,470.8
   * - ``bejar_cvk_eco``
     - SIGNOFF PASS, 30 passed
     - +25.7 ps
     - +9.7 ps
     - 18,470.8
   * - ``bejar_cvk_compact``
     - SIGNOFF PASS, 29 passed
     - +25.9 ps
     - +11.3 ps
     - 15,109.5
   * - ``bejar_cvk_fast``
     - SIGNOFF PASS, 29 passed
     - +19.8 ps (at 841 ps)
     - +12.6 ps
     - 18,470.8
   * - ``bejar_cvk_eco2``
     - SIGNOFF PASS, 30 passed
     - +25.7 ps
     - +11.7 ps
     - 18,470.8
   * - ``bejar_cvk_compact_eco``
     - SIGNOFF PASS, 30 passed
     - +25.9 ps
     - +11.9 ps
     - 15,109.5
   * - ``bejar_cvk_lp``
     - SIGNOFF PASS, 29 passed
     - +29.7 ps
     - +12.3 ps
     - 15,109.5
   * - ``bejar_cvk_lp_b0``
     - SIGNOFF PASS, 29 passed
     - +32.0 ps
     - +12.5 ps
     - 15,109.5
   * - ``bejar_cvk_lp_b1``
     - SIGNOFF PASS, 30 passed
     - +32.0 ps
     - +12.5 ps
     - 15,109.5
   * - ``bejar_cvk_lp_c0``
     - SIGNOFF PASS, 30 passed
     - +30.9 ps
     - +10.9 ps
     - 15,109.5

Lines of the run::

   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_fast/final.def: OK
   build/bejar_cvk_eco2/final.def: OK
   build/bejar_cvk_compact_eco/final.def: OK
   build/bejar_cvk_lp/final.def: OK
   build/bejar_cvk_lp_b0/final.def: OK
   build/bejar_cvk_lp_b1/final.def: OK
   make signoff: every step passed

The nine released final DEFs matched the sums of releases 1.0 to 1.5, and
C0 rebuilt byte for byte as in r28 (final DEF ``474d1e8c...``, now in
``runs/release-1.6.sha256``). The flow scripts that release 1.6 changed for
C0 (the SDC's scan map, the hold repair procedure, the clock tree stage's
hook, the hold ECO's cell, the layout rules) left every released level
unchanged, as a rebuild of B0 had shown before (r28).

All 81 own checks passed: the 73 of r27, and eight at C0. The record check
now applies at C0, against the row that r28 wrote, and passed (30 checks).
C0's other own checks gave their figures and failing inputs::

   OWN idle-power PASS idle 1.176 mW (limit 1.39 mW), full load 13.484 mW (limit 13.795 mW) of standard cells, 8.7% (limit 10%), typical corner, vclk 909 ps, extracted parasitics
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 30.9/30.9, hold func FF 10.9/10.9, setup shift SS 247.2/247.2, hold shift FF 10.9/10.9 ps (hand-off/sign-off)
   selftest scan-shift: OWN scan-shift FAIL chain lengths against flow/chains.tcl: the vclk chains range from 558 to 659 flops, over 10% apart
   PASS chain lengths: 2 on hclk of 558 to 559 flops, 6 on vclk of 658 to 659 flops, one load in 659 shift cycles (6.59 us at 100 MHz)
   layout check failed the chains by the other table as it should
   clock arrival drop-in of build/bejar_cvk_lp_c0/clock_arrival against build/bejar_cvk_lp_b0/clock_arrival: PASS, 8 of 8 means within their range
   the drop-in check failed the netlist with hclk delayed by 4 buffers on its hclk groups, as it should
   hold all total -: 312 chains, 370 buffers, 23.14 um2
   key port key_alpha*: setup at SS 196.3 ps (key_alpha[0]), hold at FF 37.7 ps (key_alpha[10])
   the view comparison failed the abstract as it should

Release runs
------------

``signoff run --release -j 5`` ran on each configuration in the same clone,
two at a time, each as soon as ``make signoff`` had judged that level,
until the run for the low-power levels: to let ``make signoff`` finish, the
runs of ``bejar_cvk_lp`` and ``bejar_cvk_lp_b0`` started by hand with
``-j 4`` after their verdicts, and those of B1 and C0 with ``-j 4`` after
theirs. Each report has the release flag set and nothing left out
(``not_run`` empty), and the record check compared the figures with
``runs/signoff.csv``::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The seven rows of ``tb/pending`` (the arm synchronizer's mutant at the fast
grade, both 1.3 revisions, the derivative, B0, B1 and C0) are the project's
own record of a survivor that the mutant scores allow; the release runs
passed with them in place.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of commit 813bbe1 with an empty HOME while
the first clean run built the levels: 54 checks passed and none failed, in
20 min 5 s (``rc 0 in 1205 s``). The gating proof took 11 s and its failing
input 63 s (11 s and 11 s before, r27), and C0's early run on the
revision's synthesized netlist 39 s. The commits after 813bbe1 change the
clock arrival figure's groups, which CI does not run, and documents.
