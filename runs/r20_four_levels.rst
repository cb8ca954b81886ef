r20: the four levels from a clean checkout, and release 1.2
===========================================================

``make signoff`` ran in a clean clone of commit acdbbf8 inside the project's
tree (so the lock check applies), with build/ linked to an empty folder, on
8 threads, in 82 minutes (``exit 0 after 4925 s``). It built the frozen
database, the kit copy, the ECO, the compact derivative and the fast grade
with the hand-off views of all four and the equivalence of each of the fast
grade's netlists, then ran the sign-off and the own checks of each level, and
compared the released final DEFs with the sums of releases 1.0 and 1.1.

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

Lines of the run::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   make signoff: every step passed

All 31 own checks passed: seven at the frozen level, eight at the ECO level
(the unchanged share among them), and eight at the compact and at the fast
level (the renamed GDS among them). The hand-off timing check, which now
reads unconditioned clock-gate arcs (r19), equalled sign-off to 0.1 ps in
both modes at every level::

   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 28.2/28.2, hold func FF 7.3/7.3, setup shift SS 225.5/225.5, hold shift FF 7.3/7.3 ps
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.7/25.7, hold func FF 9.7/9.7, setup shift SS 221.0/221.0, hold shift FF 9.7/9.7 ps
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.9/25.9, hold func FF 11.3/11.3, setup shift SS 221.5/221.5, hold shift FF 11.3/11.3 ps
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 19.8/19.8, hold func FF 12.6/12.6, setup shift SS 186.9/186.9, hold shift FF 12.6/12.6 ps
   OWN idle-power PASS idle 1.986 mW, full load 15.791 mW of standard cells, 12.6% (limit 15%), typical corner, vclk 841 ps, extracted parasitics
   OWN renamed-gds PASS top cell bejar_cvk_fast, no cell bejar_cvk; equal to the signed-off GDS by LayoutDiff (241 cells, 329362 shapes)

The fast grade's final DEF from the clean checkout equals the one of r19
byte for byte. Each of its netlists (synthesized, placed, final) was proven
equal to the grade's RTL.

Release runs
------------

``signoff run --release`` then ran on each configuration in the same clone,
two at a time on 7 threads each. Each report has the release flag set and
nothing left out (``not_run`` empty), and the record check compared the
figures with ``runs/signoff.csv``::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tb/pending`` holds one row of the project's own, the surviving mutant 30 of
the fast grade's RTL, which sign-off does not judge; no row names a check of
sign-off, so its pending list is empty. Commit acdbbf8 is release 1.2.

CI
--

``.ci/run`` on a clean clone of acdbbf8 with an empty HOME passed 29 of 29
checks in 15 min 25 s, while ``make signoff`` ran beside it on the same
machine. On a clean clone of b597d36, the commit with this record, it passed
29 of 29 in 14 min 34 s alone.

Not checked here: the DRC windows that sign-off does not draw, and the
macros beyond their abstract, typical-only views.
