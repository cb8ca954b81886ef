r22: the six levels from a clean checkout, and release 1.3
==========================================================

``make -j 2 signoff`` ran in a clean clone of commit c7346d9 inside the
project's tree (so the lock check applies), with build/ linked to an empty
folder, on 8 threads a run, two levels' sign-off side by side, in 62 minutes
(``exit 0 after 3698 s``). It built the frozen database, the kit copy, the
ECO, the compact derivative, the fast grade and both revisions of the reset
path ECO with the hand-off views of all six and the equivalence of the fast
grade's and the revisions' netlists, then ran the sign-off and the own
checks of each level, and compared the released final DEFs with the sums of
releases 1.0, 1.1 and 1.2.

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

Lines of the run::

   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_fast/final.def: OK
   make signoff: every step passed

The fast grade, now synthesized from the patched copies in build/rtl_patched
with ``HRST_BUDGET = ahb`` instead of rtl/fast/ with its speed grade alone,
rebuilt with the final DEF of release 1.2 byte for byte. Both revisions
rebuilt with the final DEFs of r21 byte for byte (their sums are in
``runs/release-1.3.sha256``).

All 49 own checks passed: seven at the frozen level, eight at the ECO,
compact and fast levels, nine at each revision. The revisions' lines::

   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.7/25.7, hold func FF 11.7/11.7, setup shift SS 220.9/220.9, hold shift FF 11.7/11.7 ps (hand-off/sign-off)
   OWN unchanged-share PASS 99.90% of 29579 instances of build/bejar_cvk_eco/final.def on their master and place (limit 95%); 0 resized, 0 moved, 30 removed, 247 added; fill, decap and taps left out
   OWN unchanged-share-frozen PASS 99.90% of 29566 instances of build/bejar_cvk/final.def on their master and place (limit 95%); 0 resized, 0 moved, 30 removed, 260 added; fill, decap and taps left out
   OWN idle-power PASS idle 1.882 mW, full load 14.355 mW of standard cells, 13.1% (limit 15%), typical corner, vclk 909 ps, extracted parasitics
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.9/25.9, hold func FF 13.0/11.9, setup shift SS 193.5/193.5, hold shift FF 13.0/11.9 ps (hand-off/sign-off)
   OWN unchanged-share PASS 99.91% of 30781 instances of build/bejar_cvk_compact/final.def on their master and place (limit 95%); 0 resized, 0 moved, 27 removed, 26 added; fill, decap and taps left out
   OWN renamed-gds PASS top cell bejar_cvk_compact, no cell bejar_cvk; equal to the signed-off GDS by LayoutDiff (227 cells, 316932 shapes)
   OWN idle-power PASS idle 1.854 mW, full load 14.535 mW of standard cells, 12.8% (limit 15%), typical corner, vclk 909 ps, extracted parasitics

The compact revision's hand-off hold reads 1.1 ps above sign-off's; its
worst hold is an AHB input path, whose input delay the stand-alone SDC
takes from the mean clock arrival at FF and sign-off from a reference
register (integration notes, section "Reset path ECO revisions").

``make released-unchanged-bad``, run in the working tree, puts the fast
grade's DEF in place of the compact one and the compact DEF in place of the
fast grade's, and sees both fail against the sums of releases 1.1 and 1.2::

   build/bejar_cvk_compact/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   build/bejar_cvk_fast/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   the released-unchanged check failed the fast grade's DEF as the compact one and the compact DEF as the fast one, as it should

An earlier clean run, of commit f493efb, could not build the fast grade or
either revision: the rules that write the patched RTL had been
lost from the Makefile, which the working tree had not shown because its
copies already existed (fixed in 66bcc96; make eco2 and make compact-eco
build their start databases first since c7346d9).

Release runs
------------

``signoff run --release -j 5`` then ran on each configuration in the same
clone, three at a time, in 36 minutes. Each report has the release flag set
and nothing left out (``not_run`` empty), and the record check compared the
figures with ``runs/signoff.csv``::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three rows of ``tb/pending`` (mutant 30 at the fast grade and both
revisions) are the project's own record of a survivor that the mutant
scores allow; the release runs passed with them in place.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 3f3b4a2 with an empty HOME, alone on
the machine, passed all 38 steps in 17 min 55 s (``38 passed, 0 failed``,
``exit 0 after 1075 s``). An earlier clone of c7346d9 failed one step,
fast-function, because the fast grade's bench ran before the patched RTL
was written; the patch steps now come first (784e0af).
