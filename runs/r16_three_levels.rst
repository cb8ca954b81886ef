r16: the three levels from a clean checkout, and release 1.1
============================================================

``make signoff`` ran in a clean clone of commit 9d4c489 inside the project's
tree (so the lock check applies), with an empty HOME, on 8 threads, in 66
minutes. It built the frozen database, the kit copy, the ECO, the compact
derivative and the hand-off views of all three, then ran the sign-off and the
own checks of each level, and compared the released final DEFs with the sums
of release 1.0.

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

Lines of the run::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

Every own check passed at every level. The derivative's::

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 19.0% of 30773 standard cells, limit 32%
   OWN idle-power PASS idle 1.854 mW, full load 14.534 mW of standard cells, 12.8% (limit 15%)
   OWN outline PASS bejar_cvk_compact: die 137.160 x 110.160 um, 15109.5 um2 (at most 15120),
   1.2451:1 (1.25:1 within 1%); 65.0% utilization at floorplan (65% within 1 point)
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.9/25.9, hold func FF 11.3/11.3,
   setup shift SS 221.5/221.5, hold shift FF 13.5/11.3 ps (hand-off/sign-off)
   OWN renamed-gds PASS top cell bejar_cvk_compact, no cell bejar_cvk; equal to the signed-off GDS
   by LayoutDiff (228 cells, 316686 shapes)

The frozen and ECO levels gave the figures of r13, and the ECO's unchanged
share was again 100.00% of 29,566 instances. The derivative's final DEF was
byte-identical to the one of r15.

Released databases unchanged
----------------------------

``make released-unchanged`` checks the rebuilt final DEFs against the sums of
release 1.0 in ``runs/release-1.0.sha256``::

   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK

The same comparison with the derivative's DEF put in place of the frozen one
failed, as it must::

   build/bejar_cvk_compact/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Release runs
------------

``signoff run --release`` ran on the three configurations in the same clone,
each with its own ``--out``, on 5 threads each::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report gives the verdict PASS with the release flag set and no check
left out (``not_run`` empty). The pending list is empty. Commit 9d4c489 is
release 1.1; later commits add only these records and the README's figures.

Not checked here: DRC beyond the windows that sign-off draws (36 of 168 on
the derivative), and anything that needs characterized views of the macros.
