r33: release 1.8 from a clean checkout
======================================

A clean clone of commit ed03d78 inside the project's tree (so the lock check
applies), with build/ linked to an empty folder, ran ``make -j 2 signoff``
on 8 threads a run. It built all eleven levels, with their hand-off views
and the equivalence of each level's netlists, in about 73 minutes, CI on
another clean clone sharing the machine, and then started the sign-off of
the frozen and ECO levels. That whole run was stopped there, since its
eleven sign-offs two at a time would have ended after the time left for this
release. The rest was run in the same clone by hand:

- ``signoff run`` of the five levels of release 1.8 side by side, 3 jobs
  each (about 41 minutes);
- ``make own-checks-fast``, ``-eco2``, ``-compact-eco``, ``-lp-c0`` and
  ``-m32``, each as soon as its level's sign-off had ended;
- ``make released-unchanged``.

The six superseded levels were not signed off again in this run: their
final DEFs, RTL and limits are those that r31 signed off, and their
configurations differ from r31's only in that the handshake crossing's
entry moved into a file of its own with the same content.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``bejar_cvk_fast``
     - SIGNOFF PASS, 29 passed
     - +25.2 ps at 841 ps
     - +12.8 ps
   * - ``bejar_cvk_eco2``
     - SIGNOFF PASS, 30 passed
     - +25.7 ps
     - +11.6 ps
   * - ``bejar_cvk_compact_eco``
     - SIGNOFF PASS, 30 passed
     - +25.9 ps
     - +11.8 ps
   * - ``bejar_cvk_lp_c0``
     - SIGNOFF PASS, 30 passed
     - +30.9 ps
     - +10.9 ps
   * - ``bejar_cvk_m32``
     - SIGNOFF PASS, 30 passed
     - +24.1 ps
     - +11.6 ps

The record check passed at each against the figures that r32 recorded
(the derivative's rows were those of release 1.7 at ed03d78, within 2%).
The five final DEFs were byte-identical to r32's; their sums are in
runs/release-1.8.sha256. ``make released-unchanged``::

   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_lp/final.def: OK
   build/bejar_cvk_lp_b0/final.def: OK
   build/bejar_cvk_lp_b1/final.def: OK
   build/bejar_cvk_lp_c0_base/final.def: OK
   build/bejar_cvk_m32_base/final.def: OK

Own checks: all five targets ended with rc 0. Fast 8, eco2 9, compact_eco
9 and m32 9 OWN lines passed (idle power 2.037, 1.882, 1.854 and
1.188 mW, as in r32); C0's with the drop-in comparison against B0 (8 of 8
means within their range) and its failing input, and m32's with the macro
enables, the lattice bench, the RTL equivalence with C0's and the layout
check, each with its failing input.

Not run in this release: ``make signoff`` through to its end in one
command, the sign-off of the six superseded levels at this commit, and the
release runs (``signoff run --release``).
