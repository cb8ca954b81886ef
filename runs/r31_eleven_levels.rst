r31: the eleven levels from a clean checkout, and release 1.7
============================================================

``make -j 2 signoff`` ran in a clean clone of commit dccc567 inside the
project's tree (so the lock check applies), with build/ linked to an empty
folder, on 8 threads a run, two levels' sign-off side by side, in
166 minutes (``rc 0 in 9947 s``). The release runs below and two CI runs
shared the machine with it. It built the eleven levels with their hand-off
views and the equivalence of each level's netlists, ran the sign-off and the
own checks of each level, and compared the ten released levels' final DEFs
with the sums of releases 1.0 to 1.6.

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
   * - ``bejar_cvk_m32``
     - SIGNOFF PASS, 30 passed
     - +24.2 ps
     - +11.6 ps
     - 15,109.5

Lines of the run::

   SIGNOFF PASS bejar_cvk_lp_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_m32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_fast/final.def: OK
   build/bejar_cvk_eco2/final.def: OK
   build/bejar_cvk_compact_eco/final.def: OK
   build/bejar_cvk_lp/final.def: OK
   build/bejar_cvk_lp_b0/final.def: OK
   build/bejar_cvk_lp_b1/final.def: OK
   build/bejar_cvk_lp_c0/final.def: OK
   make signoff: every step passed

The ten released final DEFs matched the sums of releases 1.0 to 1.6, so the
scripts that release 1.7 changed to name the lattice macro once a level (the
SDC's derate, the libraries, the macro grid, the floorplan's bank query, the
kit copy, the hand-off, stream and ECO scripts), the hold ECO stage's
removal and port aim, and the layout check left every released level
unchanged. The derivative rebuilt byte for byte as in r30 (final DEF
``9ce0a6f5...``, now in ``runs/release-1.7.sha256``).

All 90 own checks passed: the 81 of r29, and nine at the derivative. The
record check applies at the derivative against the row that r30 wrote, and
passed (30 checks). The derivative's further own checks gave their figures
and failing inputs::

   OWN idle-power PASS idle 1.188 mW (limit 1.39 mW), full load 13.661 mW (limit 13.795 mW) of standard cells, 8.7% (limit 10%), typical corner, vclk 909 ps, extracted parasitics
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 24.2/24.2, hold func FF 11.6/11.6, setup shift SS 219.5/219.5, hold shift FF 11.6/11.6 ps (hand-off/sign-off)
   OWN derate PASS 2 derates on objects, 32 instance matches, 0 misses
   selftest derate: OWN derate FAIL 2 derates on objects, 0 instance matches, 2 misses: derate on fakeram_256x64 matches no instance
   workload: MACRO ENABLES PASS
   LATTICE BENCH PASS
   the derivative's RTL equals the revision's with cvk_lattice a black box on both sides
   hold all total -: 276 chains, 290 buffers, 17.92 um2
   key port key_alpha*: setup at SS 220.7 ps (key_alpha[0]), hold at FF 43.5 ps (key_alpha[11])

Release runs
------------

``signoff run --release -j 5`` ran on each configuration in the same clone,
two at a time, each as soon as ``make signoff`` had judged that level; the
last, the derivative's, ended 174 minutes after the clean run began. Each
report has the release flag set and nothing left out (``not_run`` empty),
and the record check compared the figures with ``runs/signoff.csv``::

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
   SIGNOFF PASS bejar_cvk_m32: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eight rows of ``tb/pending`` for the arm synchronizer's mutant (the fast
grade, both 1.3 revisions, the low-power derivative, B0, B1, C0 and the
derivative with sixteen macros) and the row for the testbench's gap on a
write without the lower macro are the project's own records; the release
runs passed with them in place.

Continuous integration
----------------------

``.ci/run`` ran twice on clean clones with an empty HOME while the clean run
built and judged the levels. On commit dccc567: 62 checks passed and none
failed, in 20 min 39 s (``rc 0 in 1239 s``), the derivative's eight steps
taking 73 s. On commit a1b7415, which adds the derivative to the reset
cycle, crossing clear and queue wrap benches: 62 passed and none failed, in
33 min 21 s (``rc 0 in 2001 s``) on a machine loaded by the clean run's last
three sign-offs and the release runs. The commits after a1b7415 change only
records and documents.

Release 1.7 is therefore built from commit dccc567. The later commits change
records, documents and the directed benches' RTL sets (2cf22e8), which make
signoff does not run and CI ran on a1b7415.
