r19: the fast speed grade, from its RTL to sign-off
===================================================

The grade's RTL (r17) was synthesized with the updated kit at 841 ps, laid
out in the release 1.0 floorplan with a hold margin of 15 ps, and judged by
the whole sign-off and the own checks (``make fast``, ``signoff run
signoff/bejar_cvk_fast.toml``, ``make own-checks-fast``, at commit 6d97a86
for the layout; the records and checks that followed changed no input of
it).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 27,588 (27,580 standard cells and 8 macros)
   * - flip-flops, clock gates
     - 5,069, 3
   * - LVT, SLVT, RVT
     - 73.2%, 26.8%, 0%
   * - banned by the kit update
     - 0
   * - standard-cell area by LEF
     - 3,919.9 um2
   * - starting utilization at the release 1.0 outline
     - 53.3%
   * - global-route overflow, placed
     - 0
   * - placed vclk WNS at SS (ideal clocks)
     - +7.2 ps
   * - core routing cells at 80% or more
     - 2.9%

The floorplan of release 1.0 was kept: the judgement showed no overflow and
no failing endpoint, so no trial was made.

Clock tree, repair and routing
------------------------------

After the tree, setup repair at SS took vclk from -12.5 to +14.4 ps in the
flow's own estimate (307 buffers added, 238 removed, 183 cells resized,
132 of them to another threshold voltage). Hold repair at a margin of 15 ps
added 1,630 hold buffers (the compact level added 1,765 at the same
margin)::

   [INFO RSZ-0046] Found 1336 endpoints with hold violations.
       final |       4 |    1630 |            0 |    +1.2% |  15.000 |   0.000 |
   [INFO RSZ-0032] Inserted 1630 hold buffers.

The flow's timing after routing, with its own extraction::

   final setup ss vclk: WNS 14.2 ps, TNS 0.0 ps, 0 failing endpoints
   final hold ff vclk: WNS 11.2 ps, TNS 0.0 ps, 0 failing endpoints
   final hold ff hclk: WNS 13.1 ps, TNS 0.0 ps, 0 failing endpoints

Sign-off
--------

The first sign-off run passed every check but the record, which needs the
level's rows in ``runs/signoff.csv`` (``--record``, run afterwards)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bejar_cvk_fast (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, func, SS
     - +19.8 ps
   * - worst setup, shift, SS
     - +186.9 ps
   * - worst hold, FF (both modes)
     - +12.6 ps
   * - clock skew, port skew
     - 17.6 ps, 9.2 ps
   * - IR drop (est.)
     - 1.40%
   * - power at TT, workload (macros 50.4 mW)
     - 57.7 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20

The one surviving mutant is 30, a constant of the clear of
``u_clock_ctrl.u_sync_arm`` inverted, which survives in the released RTL
for the reason r06 gives. The bench is locked, so it stands in
``tb/pending`` as a row of the project's own.

Routed timing by path class (``make routed-paths``, func, setup at SS and
hold at FF, the sign-off extraction repeated)::

   class                                       endpoints  setup SS  hold FF
   vclk register to register, u_cordic             1493     +19.8    +13.3
   vclk register to register, u_matrix              718     +20.1    +13.4
   vclk register to register, u_interp              742     +23.3    +14.5
   vclk register to register, u_output              928     +27.4    +13.2
   vclk register to register, u_cluster             570     +29.0    +14.7
   lattice read half (macro to register)            256     +39.6
   pixel inputs                                     119     +43.6    +13.4
   lattice address half (register to macro)         592    +105.5   +389.6
   key outputs                                       61    +253.1    +48.6
   clock gate enables                                 3    +435.3   +123.6
   AHB ports                                       1177    +490.3    +13.9

The worst setup path of the class table equals sign-off's to 0.1 ps. The
lattice read half keeps 39.6 ps with the macro clock's inverter, the tree
and OCV in, and the address half 105.5 ps.

Own checks
----------

::

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 27.5% of 31728 standard cells, limit 32%
   OWN idle-power PASS idle 1.986 mW, full load 15.791 mW of standard cells, 12.6% (limit 15%), typical corner, vclk 841 ps
   OWN outline PASS bejar_cvk_fast: die 151.686 x 121.770 um, 18470.8 um2 (at most 18471), 1.2457:1; 53.3% utilization at floorplan
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN renamed-gds PASS top cell bejar_cvk_fast, no cell bejar_cvk; equal to the signed-off GDS by LayoutDiff

handoff-timing failed at first::

   OWN handoff-timing FAIL setup shift SS off by 13.6 ps, 5 ps allowed: ... setup shift SS 200.5/186.9 ...
   shift SS: setup 200.5162 ps, hold -20.6691 ps, 7374 unconstrained endpoints

The check read the kit's sequential Liberty, whose clock gates condition
their clock arcs on ENA and SE. Shift holds SE at 1, so the timer turned the
arcs off and left the 7,374 registers behind the gates unclocked, among
them sign-off's worst shift path. The same cause made the compact level's
shift hold read 13.5 ps against sign-off's 11.3 ps in r15. The check now
reads copies with the GCLK arcs unconditioned (``scripts/icg_arcs.py``) and
fails on any unconstrained endpoint; with the kit's files it was seen to
fail (``shift SS leaves 7374 endpoints unconstrained``). After the fix::

   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 19.8/19.8, hold func FF 12.6/12.6,
     setup shift SS 186.9/186.9, hold shift FF 12.6/12.6 ps (hand-off/sign-off)
   (compact) setup func SS 25.9/25.9, hold func FF 11.3/11.3, setup shift SS 221.5/221.5, hold shift FF 11.3/11.3

Equivalence and other checks
----------------------------

- Each netlist of the flow (synthesized, placed and final) was proven equal
  to the grade's RTL (``make equiv-each``), each in about 12 s.
- ``make bus-cone`` passes on the grade's RTL and fails on the released RTL.
  ``make reset-cycle`` passes on both RTL variants and fails with the wrong
  expectation.
- ``make released-unchanged`` now also compares the compact final DEF with
  ``runs/release-1.1.sha256``; the frozen, ECO and compact DEFs rebuilt
  byte-identical after the SDC took the speed grade. With the fast grade's
  DEF put in place of the compact one it failed
  (``build/bejar_cvk_compact/final.def: FAILED``).
- Two ``make kit`` runs started together into an empty kit folder: one
  wrote the copy, the other waited on the lock and reported ``kit:
  build/kittest was updated by another make``; the copy equalled
  ``build/kit``.
- ``make -n signoff`` printed the four sign-off runs and started none.

Not checked here: the release bars (``--release``) and a build from a clean
checkout, which are in the release record.
