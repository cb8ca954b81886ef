r13: both levels from a clean checkout
======================================

``make signoff`` ran in a clean clone of commit b8178c6, with an empty HOME,
on 8 threads. It built the frozen database, the kit copy, the ECO and both
sets of hand-off views, then ran the sign-off and the own checks of each
level. Every ECO figure equals the one settled in r12.

Frozen database::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 19.3% of 29558 standard cells, limit 32%
   OWN idle-power PASS idle 1.863 mW, full load 14.221 mW of standard cells, 13.1% (limit 15%)
   OWN outline PASS die 151.686 x 121.770 um, 1.2457:1 (1.25:1 within 1%); 53.0% utilization at floorplan
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 28.2/28.2, hold func FF 7.3/7.3,
   setup shift SS 225.5/225.5, hold shift FF 7.4/7.3 ps (hand-off/sign-off)

ECO database::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 105 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 19.3% of 29571 standard cells, limit 32%
   OWN idle-power PASS idle 1.876 mW, full load 14.329 mW of standard cells, 13.1% (limit 15%)
   OWN outline PASS die 151.686 x 121.770 um, 1.2457:1 (1.25:1 within 1%); 53.0% utilization at floorplan
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.7/25.7, hold func FF 9.7/9.7,
   setup shift SS 221.0/221.0, hold shift FF 9.9/9.7 ps (hand-off/sign-off)
   OWN unchanged-share PASS 100.00% of 29566 frozen instances on their master and place (limit 95%);
   0 resized, 0 moved, 0 removed, 13 added; fill, decap and taps left out

The whole run took 48 min 6 s.

An earlier clean run, of commit 5341e6b, gave SIGNOFF PASS at both levels
and recorded the ECO's figures in runs/signoff.csv. Its own checks of the
ECO passed too, but they were not valid: the make that ran them took the ECO
folder as its BUILD, its inner makes read the layout rules without the
``-o`` flags that were meant to hold them, and they built the frozen flow
again into the ECO folder before the hand-off timing and unchanged-share
checks read it (``0 added`` where the ECO adds 13 buffers). The ECO's
sign-off had run before that and judged the ECO layout. Since commit
2fae35c such a make reads no layout rules; the ECO's own checks of this run
judged the ECO layout, as ``13 added`` shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup WNS at SS
     - +28.2 ps
     - +25.7 ps
   * - TNS
     - 0
     - 0
   * - hold at FF
     - +7.3 ps
     - +9.7 ps
   * - DRC (42 of 208 windows)
     - 0
     - 0
   * - placed cells
     - 29,558
     - 29,571
   * - instances on their frozen master and place
     -
     - 100% (13 added)
   * - IR drop
     - 1.32% (est.)
     - 1.32% (est.)
   * - power at TT
     - 55.4 mW (est.)
     - 55.4 mW (est.)

Not run: DRC outside the 42 windows that sign-off draws.
