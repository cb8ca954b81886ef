r25: the seven levels from a clean checkout, and release 1.4
============================================================

``make -j 2 signoff`` ran in a clean clone of commit dc03484 inside the
project's tree (so the lock check applies), with build/ linked to an empty
folder, on 8 threads a run, two levels' sign-off side by side, in 82 minutes
(``rc 0 in 4890 s``). It built the frozen database, the kit copy, the ECO,
the compact derivative, the fast grade, both revisions of the reset path
ECO and the low-power derivative with the hand-off views of all seven and
the equivalence of the fast grade's, the revisions' and the derivative's
netlists, then ran the sign-off and the own checks of each level, and
compared the six released levels' final DEFs with the sums of releases 1.0
to 1.3.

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

Lines of the run::

   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/bejar_cvk/final.def: OK
   build/bejar_cvk_eco/final.def: OK
   build/bejar_cvk_compact/final.def: OK
   build/bejar_cvk_fast/final.def: OK
   build/bejar_cvk_eco2/final.def: OK
   build/bejar_cvk_compact_eco/final.def: OK
   SIGNOFF PASS bejar_cvk_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: every step passed

The derivative rebuilt byte for byte as in r24 (final DEF
``ffc7e5e7...``, now in ``runs/release-1.4.sha256``). Its record check
compared the figures with the rows that r24 wrote, and its three netlists
(synthesized, placed and final) were equivalent to its RTL. The flow
scripts that release 1.4 changed (``flow/floorplan_common.tcl``,
``flow/global_place.tcl``, ``flow/cts.tcl``, ``flow/final.tcl``) act only
on hclk gates or on a level that sets ``HOLD_ECO_AIM``, and the released
levels rebuilt unchanged with them.

All 57 own checks passed: seven at the frozen level, eight at the ECO,
compact, fast and derivative levels, nine at each revision. The
derivative's lines::

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets (unknown before them: key_valid, ahb_hreadyout, ahb_hresp)
   OWN slvt-share PASS SLVT 21.0% of 29600 standard cells, limit 32% (SLVT 6207, LVT 11800, RVT 11593; 0 fill, decap and tap cells set aside)
   OWN idle-power PASS idle 1.183 mW (limit 1.39 mW), full load 13.729 mW (limit 14.535 mW) of standard cells, 8.6% (limit 10%), typical corner, vclk 909 ps, extracted parasitics
   OWN outline PASS bejar_cvk_compact: die 137.160 x 110.160 um, 15109.5 um2 (at most 15120), 1.2451:1 (1.25:1 within 1%); 64.1% utilization at floorplan (65.0% within 1 point)
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 29.7/29.7, hold func FF 12.3/12.3, setup shift SS 273.7/273.7, hold shift FF 12.3/12.3 ps (hand-off/sign-off)
   OWN renamed-gds PASS top cell bejar_cvk_lp, no cell bejar_cvk; equal to the signed-off GDS by LayoutDiff (237 cells, 310646 shapes)

The outline check names the targets it applies, those of the compact
outline (``flow/targets_compact.tcl``), which the derivative shares. Its
starting utilization is 64.1%, within a point of the compact level's 65.0%,
since its synthesized netlist has 1,669 cells fewer without the enable
multiplexers that the gates replace.

``make released-unchanged-bad``, run in the working tree, puts the fast
grade's DEF in place of the compact one and the compact DEF in place of the
fast grade's, and sees both fail::

   build/bejar_cvk_compact/final.def: FAILED
   build/bejar_cvk_fast/final.def: FAILED
   the released-unchanged check failed the fast grade's DEF as the compact one and the compact DEF as the fast one, as it should

Release runs
------------

``signoff run --release -j 4`` then ran on each configuration in the same
clone, two or three at a time, in 55 minutes. Each report has the release
flag set and nothing left out (``not_run`` empty), and the record check
compared the figures with ``runs/signoff.csv``::

   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bejar_cvk_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four rows of ``tb/pending`` (mutant 30 at the fast grade, both
revisions and the derivative) are the project's own record of a survivor
that the mutant scores allow; the release runs passed with them in place.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit dc354c6 with an empty HOME, alone on
the machine, passed all 47 steps in 19 min 22 s (``47 passed, 0 failed``,
``exit 0 after 1162 s``). The nine new steps are the queue-wrap bench and
its failing input, and the derivative's patch on a clean copy and on the
released units, the gating proof and its failing input, the bench on the
derivative's RTL, its synthesis and its ``--early`` run; together they took
about 2.5 minutes. Sign-off's runs in CI now take 14 jobs instead of 8,
which brought the two mutant runs from 250 and 227 s (r22) to 180 and
191 s. The longest steps::

   191 s  fast-function (bench, coverage, mutants at 0.841 ns)
   180 s  function (lock, design, bench, coverage, mutants)
    89 s  fast-early
    86 s  early
    75 s  compact-early
    73 s  eco2-function
    66 s  lp-function

Before-and-after against the compact revision
---------------------------------------------

The figures of the derivative are those of this run, which equal r24's.
The compact revision's are from r21, r22 and r23.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bejar_cvk_compact_eco``
     - ``bejar_cvk_lp``
   * - idle standard-cell power at TT
     - 1.854 mW
     - 1.183 mW (-36.2%)
   * - full-load standard-cell power at TT
     - 14.535 mW
     - 13.729 mW
   * - idle over full load
     - 12.8%
     - 8.6%
   * - hclk domain, idle and full load
     - 0.836 and 0.826 mW
     - 0.160 and 0.120 mW
   * - clock gates
     - 3
     - 39
   * - mean hclk arrival at the port registers, SS and FF
     - 109.4 and 64.9 ps
     - 170.2 and 98.0 ps
   * - hclk port skew, SS and FF
     - 2.4 and 2.3 ps
     - 5.5 and 3.8 ps
   * - placed standard cells, cell area
     - 30,772, 4,603.9 um2
     - 29,600, 4,509.0 um2
   * - hold buffers
     - 2,215
     - 2,597
   * - setup at SS, hold at FF
     - +25.9, +11.9 ps
     - +29.7, +12.3 ps

The power by group and by domain, and the hclk register groups, are tabled
in r24.
