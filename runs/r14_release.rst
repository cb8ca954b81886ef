r14: release 1.0
================

After r13, ``signoff run --release`` judged both configurations on the
databases that r13 built from commit b8178c6, each into a folder of its own,
in the same checkout, with an empty HOME. The release bars leave nothing
open, count coverage and mutants by the design's own bench alone, and take
no extra bench into account.

Frozen database, 11 min 48 s on 6 threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 545 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database, 8 min 56 s on 8 threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give the verdict PASS with the release flag set and no check
left out. Commit b8178c6 is release 1.0; later commits add only these
records and the README.

Not run: DRC outside the 42 of 208 windows that sign-off draws. The figures
that involve the macros are estimates from their abstract, typical-only
views.
