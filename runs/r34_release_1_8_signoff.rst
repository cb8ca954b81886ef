r34: release 1.8 signed off to its end, and its release runs
============================================================

Release 1.8 is built from commit ed03d78. r33 built all eleven levels from a
clean checkout of it and signed off the five levels of release 1.8, but
``make signoff`` was stopped after its builds, the six superseded levels
were not signed off again, and no release runs were made. This run does
those three things at commit 62e4264, whose build inputs are those of
ed03d78: the commits between change records, documents, CI's order of
steps, and the reason text of the sample results' crossing entry in the
sign-off configurations (the superseded levels keep the released sampler's
reason, the current levels state the scheme of the specification's crossing
table). The registers and scheme of that entry are the same, so what the
crossings check judges is unchanged.

Release runs
------------

In a clone of 62e4264 whose build/ links to the folder that r33 built from
a clean checkout of ed03d78, ``signoff run --release -j 3`` ran on the five configurations of
release 1.8 side by side, each with its own ``--out``, in 45 min 9 s
(``release runs: 2709 s``). Each report has the release flag set and nothing
left out (``not_run`` empty), and the record check compared the figures
with ``runs/signoff.csv``::

   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_m32: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures: setup at SS +25.2 ps (fast, at 841 ps), +25.7 (eco2), +25.9
(compact_eco), +30.9 (lp_c0), +24.1 (m32); hold at FF +12.8, +11.6, +11.8,
+10.9, +11.6 ps, as in r32 and r33. The six superseded levels had their
release runs in r31 on the same final DEFs; they were not run again here.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of 62e4264 inside the project's tree, with build/ linked to
an empty folder, ran ``make -j 2 signoff`` on 8 threads a run.
It built all eleven levels with their hand-off views and the equivalence of
each level's netlists, signed each off, ran each level's own checks after
its sign-off and ended with ``make released-unchanged``, in 226 min 43 s
(``rc 0 in 13603 s``, ``make signoff: every step passed``), with CI on
another clean clone and, for its first 45 minutes, nothing else running::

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

.. list-table:: Sign-off figures (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Level
     - Setup
     - Hold
   * - ``bejar_cvk``
     - +28.2
     - +7.3
   * - ``bejar_cvk_eco``
     - +25.7
     - +9.7
   * - ``bejar_cvk_compact``
     - +25.9
     - +11.3
   * - ``bejar_cvk_fast``
     - +25.2 at 841 ps
     - +12.8
   * - ``bejar_cvk_eco2``
     - +25.7
     - +11.6
   * - ``bejar_cvk_compact_eco``
     - +25.9
     - +11.8
   * - ``bejar_cvk_lp``
     - +29.7
     - +12.3
   * - ``bejar_cvk_lp_b0``
     - +32.0
     - +12.5
   * - ``bejar_cvk_lp_b1``
     - +32.0
     - +12.5
   * - ``bejar_cvk_lp_c0``
     - +30.9
     - +10.9
   * - ``bejar_cvk_m32``
     - +24.1
     - +11.6

Every figure equals the README's, from r31 for the six superseded levels and
from r32 and r33 for the five of release 1.8. The log has 90 ``OWN ... PASS``
lines; its four ``OWN ... FAIL`` lines are all failing inputs' runs
(``selftest x-after-reset``, ``selftest derate`` and ``selftest
scan-shift`` twice), which the targets require to fail, and the last own
check of the derivative, the view comparison, failed its abstract input as
it should.
``make released-unchanged``::

   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_lp/final.def: OK
   build/bejar_cvk_lp_b0/final.def: OK
   build/bejar_cvk_lp_b1/final.def: OK
   build/bejar_cvk_lp_c0_base/final.def: OK
   build/bejar_cvk_m32_base/final.def: OK

The five final DEFs of release 1.8 match ``runs/release-1.8.sha256``
(compared by hand after the run), so the fast grade, eco2, compact_eco, C0
and the derivative rebuilt byte-identical to r32 and r33.

The eight superseded and base layouts and the five of release 1.8 are
therefore the same in r31, r32, r33 and r34, and release 1.8 has one clean
run of ``make signoff`` to its end, with SIGNOFF PASS at every level and
every own check passed.

Continuous integration
----------------------

``.ci/run`` ran on a third clean clone of 62e4264 with an empty HOME while
the clean run built the levels: 73 checks passed and none failed, in
35 min 21 s (``rc 0 in 2121 s``). The commits after 62e4264 change only
records and documents.
