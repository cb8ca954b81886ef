r08: sign-off from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit 58b1c61, with an empty build
folder and a HOME of its own, on 8 threads. It rebuilt synthesis, the layout
stages, the GDS and the hand-off views, ran the whole sign-off and the own
checks, and exited 0 after 17 min 48 s::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Every figure equalled the recorded run of r07 (setup +28.2 ps, hold +7.3
ps, power 55.362 mW, 26,870 synthesized cells), so the flow repeats exactly
at a fixed thread count. The six own checks passed with the figures of r05.
``lock`` had nothing to judge there, because the clone had no locked
limits beside it. In the project's own checkout ``lock`` passes.
