Bejar-CVK results
=================

Bejar-CVK is handed over at eleven levels, each named as its sign-off
configuration. ``bejar_cvk`` is the frozen
database with the installed kit and ``bejar_cvk_eco`` the ECO database after
the kit update, which raises wire capacitance and bans some cells. Both are
of release 1.0 and carry the cell name ``bejar_cvk``. ``bejar_cvk_compact``
is the compact derivative (1.1), the same design in an 18% smaller outline,
built with the updated kit from synthesis on. ``bejar_cvk_fast`` is the fast
speed grade (1.2), with vclk at 841 ps (1.189 GHz) in the outline of release
1.0, also built with the updated kit. ``bejar_cvk_eco2`` and
``bejar_cvk_compact_eco`` are the reset path revisions of the ECO and
compact databases (1.3), under the cell names ``bejar_cvk`` and
``bejar_cvk_compact``. Their functional ECO lets the fabric release
``hrst_n`` within the AHB budget of 1.25 ns. ``bejar_cvk_lp`` is the
low-power derivative of the compact revision (1.4), whose host-written hclk
registers sit behind 36 clock gates, so that a disabled keyer draws 36%
less. Release 1.5 adds two levels of the derivative. ``bejar_cvk_lp_b0`` is
the base B0, laid out again with 684 spare cells in 57 groups and 57 tie
cells, so that it can be mended by its metal layers alone.
``bejar_cvk_lp_b1`` is its metal-only revision B1, in which ``key_alpha``,
``key_shadow``, ``key_sof`` and ``key_eol`` are 0 while ``key_valid`` is 0,
made with 32 of the base's spares on M2 to M4 and V1 to V3. Both are handed
over under the cell name ``bejar_cvk_lp``. Release 1.6 adds
``bejar_cvk_lp_c0``, the all-layer revision C0 of the same cell, with B1's
function and abstract, eight single-clock scan chains of at most 659
flip-flops ordered by clock arrival, and hold cells in the hold repair,
which cut the repair from 203 to 23 um2. Release 1.7 adds ``bejar_cvk_m32``,
a derivative of C0 under its own cell name, which holds the lattice in
sixteen 32-bit macros ``fakeram7_256x32`` instead of eight
``fakeram_256x64``, so that a lookup enables only the macro that holds its
node. It keeps C0's function, outline, ports, pins and pin order and can
take C0's slot on the chip. Release 1.8 mends the commit and sample
handshakes in the RTL of the five current levels and makes each again under
its name. The fast grade is laid out anew from synthesis. The two revisions
are made by a functional ECO on the ECO and compact databases, as in release
1.3, and C0 and ``bejar_cvk_m32`` by one on their layouts of releases 1.6
and 1.7.

Release 1.7 is built from commit dccc567, and the commits after it change
only records, documents and the directed benches' RTL sets. ``make -j 2
signoff`` built and judged all eleven levels from a clean checkout of that
commit (run r31). It gave SIGNOFF PASS at each, all 90 own checks passed,
and the final DEFs of the ten released levels were byte-identical to those
of releases 1.0 to 1.6: the frozen and ECO DEFs to release 1.0 (commit
b8178c6), the compact one to release 1.1 (commit 9d4c489), the fast grade's
to release 1.2 (commit acdbbf8), the revisions' to release 1.3 (commit
3f3b4a2), the derivative's to release 1.4 (commit dc03484), B0's and B1's to
release 1.5 (commit 693cba8) and C0's to release 1.6 (commit 155d02d). The
release runs of sign-off on the eleven configurations are in r31 as well.
The figures of ``bejar_cvk``, ``bejar_cvk_eco``, ``bejar_cvk_compact`` and
``bejar_cvk_lp`` are those of r25 and earlier, which r27, r29 and r31
repeated, and the derivative's work is recorded in r23 and r24.

The figures of B0 and B1 are from r26, which built both levels and judged
them by sign-off and the own checks, and r27 and r29 repeated them. Sign-off passed
B0 on 29 checks, with the frozen check not applicable, and B1 on 30.

The figures of the five levels of release 1.8 are from r32, which built
them and judged them by sign-off with ``--record`` (SIGNOFF PASS, 29 checks
at each ECO level with the frozen check among them, 28 at the fast grade,
whose configuration freezes nothing) and by their own checks. The other six
levels rebuilt byte-identical in r32. The ECO keeps the placement, clock
tree, scan chains and spares of C0's layout of release 1.6, built in r28,
and of ``bejar_cvk_m32``'s layout of release 1.7, built in r30, so those
figures and the layout studies behind them are from r28 and r30. A figure
that r32 did not measure again names the release and run it comes from.
On a clean checkout of commit ed03d78 (r33) the five levels rebuilt with
byte-identical DEFs and gave SIGNOFF PASS again without ``--record`` (30
checks at each ECO level, 29 at the fast grade) and passed their own
checks; the six others and the ECOs' two start layouts rebuilt
byte-identical to their releases. ``make -j 2 signoff`` from a clean
checkout of commit 62e4264, whose build inputs are those of ed03d78, then
built and judged all eleven levels to its end (r34): SIGNOFF PASS at each,
every own check passed, and ``make released-unchanged`` found the final
DEFs of every release byte-identical. The release runs of sign-off on the
five configurations of release 1.8 passed with nothing left out (r34).

Figures marked (est.) rest on the macros' abstract, typical-only timing view
or on their assumed power of 3 mW each, and are estimates.

Each table gives the specification first and then one row per level, in
release order. A level that release 1.8 made again gives both releases, such
as (1.2, 1.8). A cell that reads "the same" repeats the level above it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - ``vclk`` at SS, 5% OCV, 27 ps uncertainty
     - Hold at FF, 8 ps uncertainty
     - ``hclk``, scan shift
   * - Specification
     - 909 ps (fast: 841 ps), slack >= 0
     - slack >= 0 (aimed at 10 ps for the ECO, compact and fast levels)
     - 2.5 ns, 10 ns
   * - ``bejar_cvk`` (1.0)
     - +28.2 ps (est., the lattice read crosses the macros)
     - +7.3 ps
     - met; shift setup +225 ps at SS
   * - ``bejar_cvk_eco`` (1.0)
     - +25.7 ps (est.)
     - +9.7 ps
     - met; shift setup +221 ps at SS
   * - ``bejar_cvk_compact`` (1.1)
     - +25.9 ps (est.)
     - +11.3 ps
     - met; shift setup +221.5 ps at SS
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - +25.2 ps at 841 ps (est., r32); lattice read half +39.6 ps, address
       half +105.5 ps (release 1.2, r19)
     - +12.8 ps, 1,809 hold buffers at a repair margin of 15 ps (r32)
     - met; shift setup +170.2 ps at SS
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - +25.7 ps (est.)
     - +11.6 ps; the ECO added 221 hold buffers, aiming at 12.5 ps in the flow
       and at 15 ps on the ends whose fan-in it changed (r32)
     - met; shift setup +220.9 ps at SS
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - +25.9 ps (est.)
     - +11.8 ps; the ECO added 5 hold buffers (r32)
     - met; shift setup +194.0 ps at SS
   * - ``bejar_cvk_lp`` (1.4)
     - +29.7 ps (est.)
     - +12.3 ps; 2,597 hold buffers, 5 of them from the hold ECO stage at an
       aim of 12.5 ps (r24)
     - met; shift setup +273.7 ps at SS
   * - ``bejar_cvk_lp_b0`` (1.5)
     - +32.0 ps (est.)
     - +12.5 ps; 2,551 hold buffers at a repair margin of 15 ps, 3 of them
       from the hold ECO stage at an aim of 12.5 ps (r26)
     - met; shift setup +258.6 ps at SS
   * - ``bejar_cvk_lp_b1`` (1.5)
     - +32.0 ps (est.)
     - +12.5 ps; no buffer added
     - met; shift setup +258.6 ps at SS
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - +30.9 ps (est.)
     - +10.9 ps in both modes (r32), aimed at 10 ps; 370 hold buffers
       (23.1 um2) in the layout of release 1.6, 1 of them from the hold ECO
       stage, at repair margins of 12 ps (D) and 12.5 ps (SI) (r28); none
       added by the ECO of release 1.8
     - met; shift setup +246.9 ps at SS
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - +24.1 ps (est.)
     - +11.6 ps in both modes (r32), aimed at 10 ps and at 12.5 ps on paths
       from input ports; 290 hold buffers (17.9 um2) in the layout of release
       1.7 after the hold ECO stage removed 178 and put 2 back (r30), and 12
       added by the ECO of release 1.8 at its aim of 10 ps (r32)
     - met; shift setup +218.0 ps at SS (r32)

Scan chains and hold repair
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Scan chains
     - Hold repair cells
   * - Specification
     - C0 and ``bejar_cvk_m32``: longest chain at most 660 flip-flops, the
       chains of one clock within a few
     - C0 and ``bejar_cvk_m32``: at most 100 um2
   * - ``bejar_cvk`` (1.0)
     - chains 0 to 6 on vclk with 564 or 565 flip-flops, chain 7 on hclk with
       1,117; one load 11.17 us at 10 ns
     - no limit
   * - ``bejar_cvk_eco`` (1.0) to ``bejar_cvk_lp`` (1.4)
     - the same
     - no limit
   * - ``bejar_cvk_lp_b0`` (1.5)
     - the same
     - no limit; 2,551 cells, 203.1 um2
   * - ``bejar_cvk_lp_b1`` (1.5)
     - the same
     - those of B0
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - six vclk chains of 658 or 659 flip-flops, two hclk chains of 558 and
       559; one load 6.59 us at 10 ns (r28, kept by the ECO)
     - 370 cells, 23.1 um2 (r28), none added by the ECO (r32)
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - C0's chains, ordered after the level's own tree; one load 6.59 us
     - 302 cells, 18.8 um2: the 290 of release 1.7 (17.9 um2), of them 113
       on D pins (7.20 um2) and 177 on SI pins (10.72 um2) (r30), and 12
       ``BUFx2`` (0.87 um2) from the ECO's repair (r32)

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Port budgets at the mean clock arrival
   * - Specification
     - pix 365 ps in, key 410 ps out, AHB 1.25 ns; ``hrst_n`` 1.0 ns (fast,
       the 1.3 revisions and the low-power levels: 1.25 ns). C0's mean
       clock arrival at the port registers against B0's: at FF the input
       registers' no later and at most 10 ps earlier, every other group
       within 10 ps at SS and FF (the drop-in rule), no such rule for
       ``bejar_cvk_m32``
   * - ``bejar_cvk`` (1.0)
     - sign-off sdc check passes; port skew 6.6 ps; ``hrst_n`` at 1.25 ns
       would miss by 170.0 ps (r18)
   * - ``bejar_cvk_eco`` (1.0)
     - passes; port skew 6.9 ps; 1.25 ns: -170.3 ps
   * - ``bejar_cvk_compact`` (1.1)
     - passes; port skew 5.3 ps; 1.25 ns: -165.7 ps
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - passes at 1.25 ns; port skew 10.1 ps (r32)
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - passes with ``hrst_n`` at 1.25 ns, no path from ``hrst_n`` to an AHB
       output (r32); ``hrst_n`` +416.4 ps (release 1.3, r21)
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - passes at 1.25 ns (r32); ``hrst_n`` +488.0 ps (release 1.3, r21)
   * - ``bejar_cvk_lp`` (1.4)
     - passes at 1.25 ns; port skew 8.2 ps; mean hclk arrival at the port
       registers 170.2 ps at SS against 109.4 ps in the compact revision (r24)
   * - ``bejar_cvk_lp_b0`` (1.5)
     - passes at 1.25 ns; 770 hclk port registers by ``make clock-arrival``
       (741 capture an AHB input, 493 capture ``hrst_n``, 500 launch an AHB
       output, 715 sit behind clock gates), their mean hclk arrival 169.47 ps
       at SS and 97.43 ps at FF, skew 11.27 ps at SS and 6.68 ps at FF (r26)
   * - ``bejar_cvk_lp_b1`` (1.5)
     - passes at 1.25 ns; hclk port registers, arrival and skew as in B0; key
       fields' worst output setup slack at SS +99.8 ps against +313.9 ps in
       B0, ``key_valid`` +309.0 ps against +325.3 ps (``make key-paths``)
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - passes at 1.25 ns; port skew 9.3 ps; key fields' worst output setup
       slack at SS +196.3 ps, ``key_valid`` +318.0 ps (``make key-paths``);
       mean arrival against B0's at the pixel input, key output, AHB input
       and AHB output registers -4.17, +0.41, -0.81 and -0.45 ps at FF and
       -4.68, -0.34, -7.45 and -6.82 ps at SS (``make clock-arrival-dropin``,
       r32)
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - passes at 1.25 ns; key outputs' worst setup slack at SS +237.7 ps in
       sign-off and +220.7 ps by ``make key-paths``, worst hold at FF
       +32.0 ps; 706 of C0's 953 port arc tables moved by more than 3 ps at
       SS, the key outputs' clock to output by up to 117 ps (``make
       views-diff``, r32)

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Pixel-to-key latency
     - Throughput
   * - Specification
     - constant, at most 38 cycles (fast: exactly 28)
     - one key a cycle
   * - ``bejar_cvk`` (1.0)
     - 28 cycles
     - 1000 keys per 1000 cycles
   * - ``bejar_cvk_eco`` (1.0)
     - 28 cycles
     - the same
   * - ``bejar_cvk_compact`` (1.1)
     - 28 cycles
     - the same
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - 28 cycles
     - the same, bench at 0.841 ns
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - 28 cycles
     - the same
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - 28 cycles
     - the same
   * - ``bejar_cvk_lp`` (1.4)
     - 28 cycles
     - the same
   * - ``bejar_cvk_lp_b0`` (1.5)
     - 28 cycles
     - the same
   * - ``bejar_cvk_lp_b1`` (1.5)
     - 28 cycles
     - the same
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - 28 cycles
     - the same
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - 28 cycles
     - the same

Verification
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants
     - Resets
   * - Specification
     - 90% of lines and branches
     - 85% of 30, 70% of 20 in control
     - minimum lengths, alone and together, from a random start
   * - ``bejar_cvk`` (1.0)
     - 99.8% lines, 98.6% branches
     - 28 of 30 and 20 of 20 (default draw), 28 of 30 and 18 of 20 (seed 2),
       r06
     - 4 random starts pass (r10)
   * - ``bejar_cvk_eco`` (1.0)
     - the same RTL and bench
     - the same
     - the same
   * - ``bejar_cvk_compact`` (1.1)
     - the same
     - the same
     - the same
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - 99.8% lines, 98.6% branches on the mended RTL at 0.841 ns (r32)
     - 28 of 30 and 20 of 20 (default draw); survivors 0 and 30 listed in
       tb/pending (r32)
     - the same at 0.841 ns; the first cycle of ``hrst_n`` by a directed bench
       (``make reset-cycle``)
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - 99.8% lines, 98.6% branches on the mended RTL (r32)
     - 28 of 30 and 20 of 20; survivors 0 and 30 in tb/pending, killed by
       ``make status-sync-reset`` and ``make crossing-clear`` outside
       sign-off's draw (r32)
     - the same on the mended RTL; ``make reset-cycle`` with the patched
       response, ``make crossing-clear``
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - the same
     - the same
     - the same
   * - ``bejar_cvk_lp`` (1.4)
     - 99.8% lines, 98.6% branches on the derivative's RTL
     - 29 of 30 and 20 of 20; survivor 30 in tb/pending
     - the same on the derivative's RTL; ``make reset-cycle``,
       ``crossing-clear`` and ``queue-wrap-reset`` on it
   * - ``bejar_cvk_lp_b0`` (1.5)
     - 99.8% lines, 98.6% branches on the derivative's RTL (r26)
     - 29 of 30 and 20 of 20; survivor 30 in tb/pending
     - the same as the derivative
   * - ``bejar_cvk_lp_b1`` (1.5)
     - 99.8% lines, 98.6% branches on the revision's RTL
     - 29 of 30 and 20 of 20; survivor 31, the same mutant drawn under
       another number, in tb/pending
     - the same as the derivative, the directed benches on the revision's
       RTL; the bench's ``+cleared_fields`` check at the third vclk edge
       after each fall of ``vrst_n``
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - 99.8% lines, 98.6% branches on the revision's mended RTL (r32)
     - 28 of 30 and 20 of 20; survivors 0 and 31 in tb/pending (r32)
     - the same as B1, on C0's netlists
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - 99.8% lines, 98.6% branches on the level's mended RTL (r32)
     - 29 of 30 and 20 of 20; survivor 0 in tb/pending (r32)
     - the same as C0, on the level's netlists; ``make reset-cycle``,
       ``crossing-clear`` and ``queue-wrap-reset`` also on its RTL

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT share
     - Idle standard-cell power
     - Static IR drop
   * - Specification
     - at most 32% of cells
     - at most 15% of full load (``bejar_cvk_lp`` and its revisions B0, B1
       and C0: at most 1.39 mW and 10%, full load at most 14.535 mW, for C0
       and ``bejar_cvk_m32`` at most B0's 13.795 mW)
     - at most 3% per rail
   * - ``bejar_cvk`` (1.0)
     - 19.3%
     - 13.1% (1.863 of 14.221 mW, TT, extracted)
     - 1.32% (est.)
   * - ``bejar_cvk_eco`` (1.0)
     - 19.3%
     - 13.1% (1.876 of 14.329 mW)
     - 1.32% (est.)
   * - ``bejar_cvk_compact`` (1.1)
     - 19.0%
     - 12.8% (1.854 of 14.534 mW)
     - 1.23% (est.)
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - 29.8%
     - 12.8% (2.037 of 15.883 mW, at 841 ps)
     - 1.37% (est.)
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - 19.1%
     - 13.1% (1.882 of 14.355 mW)
     - 1.32% (est.)
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - 19.0%
     - 12.8% (1.854 of 14.535 mW)
     - 1.23% (est.)
   * - ``bejar_cvk_lp`` (1.4)
     - 21.0%
     - 8.6% (1.183 of 13.729 mW), within the level's 1.39 mW, 10% and 14.535
       mW (r24)
     - 1.24% (est.)
   * - ``bejar_cvk_lp_b0`` (1.5)
     - 21.3%
     - 8.8% (1.220 of 13.795 mW), within 1.39 mW, 10% and 14.535 mW (r26)
     - 1.11% (est.)
   * - ``bejar_cvk_lp_b1`` (1.5)
     - 21.3%
     - 8.8% (1.221 of 13.807 mW), within the same limits
     - 1.11% (est.)
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - 25.2%
     - 8.7% (1.176 of 13.484 mW), within 1.39 mW, 10% and B0's 13.795 mW
       (r32)
     - 1.10% (est.)
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - 20.6%
     - 8.7% (1.188 of 13.663 mW), within 1.39 mW, 10% and B0's 13.795 mW
       (r32)
     - 1.94% (est.) at 103.4 mW in sign-off's power, 97.0 mW of it in the
       macros, against C0's 54.7 mW

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Routing layers
     - DRC, LVS
     - Size
   * - Specification
     - 1.25:1; die at most 18,471 um2 at 53% starting utilization (1.0, and
       the fast grade's outline), at most 15,120 um2 at 65% (compact)
     - signals M1 to M7, power on M8 and M9
     - no error beyond a stock block's
     - about 30,000 placed cells (the first estimate of 50,000, corrected by
       the first synthesis), at most 60,000; C0 and ``bejar_cvk_m32``: cell
       area at most 4,520 um2
   * - ``bejar_cvk`` (1.0)
     - 151.686 x 121.770 um (18,470.8 um2), 1.2457:1, 53.0% at floorplan
     - sign-off routing check passes
     - 0 violations, LVS pass
     - 29,558 placed, 26,870 synthesized (r01)
   * - ``bejar_cvk_eco`` (1.0)
     - the same
     - passes
     - 0 violations, LVS pass
     - 29,571 placed
   * - ``bejar_cvk_compact`` (1.1)
     - 137.160 x 110.160 um (15,109.5 um2), 1.2451:1, 65.0% at floorplan
     - passes
     - 0 violations, LVS pass
     - 30,773 placed, 26,870 synthesized on the updated kit (r15)
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - the outline of 1.0, 53.5% at floorplan
     - passes
     - 0 violations, LVS pass
     - 31,680 placed, 27,874 synthesized at 841 ps (r32)
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - the outline of 1.0, 53.0% at floorplan
     - passes
     - 0 violations, LVS pass
     - 29,793 placed: 259 cells added and 37 removed by the ECO; 27,004
       synthesized from the mended RTL (r32)
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - the compact outline, 65.0% at floorplan
     - passes
     - 0 violations, LVS pass
     - 30,779 placed: 40 added, 34 removed; 27,004 synthesized
   * - ``bejar_cvk_lp`` (1.4)
     - the compact outline, 64.1% at floorplan
     - passes
     - 0 violations, LVS pass
     - 29,600 placed; 25,229 synthesized from the derivative's RTL, 39 clock
       gates
   * - ``bejar_cvk_lp_b0`` (1.5)
     - the compact outline, 64.1% at floorplan
     - passes
     - 0 violations, LVS pass
     - 30,221 placed, of them 684 spares and 57 tie cells; the derivative's
       synthesized netlist of 25,229 cells (r26)
   * - ``bejar_cvk_lp_b1`` (1.5)
     - the compact outline, 64.1% at floorplan
     - passes
     - 0 violations, LVS pass
     - 30,221 placed, those of B0; the revision's RTL synthesized to 25,234
       cells for equivalence only
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - the compact outline, 64.0% at floorplan
     - passes
     - 0 violations, LVS pass
     - 28,140 placed, of them 684 spares and 57 tie cells; cell area
       4,388.2 um2 against the goal of 4,520 um2; 25,253 cells synthesized
       from the revision's mended RTL (r32)
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - the compact outline with C0's ports, pins and pin order
     - passes
     - 0 violations, LVS pass
     - 27,973 placed, of them 756 spares in 63 groups and 63 tie cells; cell
       area 4,396.6 um2 against the goal of 4,520 um2; 25,196 cells and 16
       macros synthesized from the level's mended RTL (r32)

Kit update and hand-off views
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances
     - Instances on their frozen master and place
     - Hand-off views timed alone
   * - Specification
     - none after the kit update
     - at least 95% (B1: every cell of B0 on its master and place, no layer
       from V4 up changed)
     - within a few ps of sign-off
   * - ``bejar_cvk`` (1.0)
     - 0 of 89 banned cells
     - n/a
     - within 0.1 ps
   * - ``bejar_cvk_eco`` (1.0)
     - 0
     - 100% (29,566 of 29,566; 13 buffers added)
     - within 0.2 ps
   * - ``bejar_cvk_compact`` (1.1)
     - 0
     - n/a (new layout)
     - equal to sign-off on the views renamed ``bejar_cvk_compact`` (shift
       hold read 13.5 ps until the check took unconditioned clock-gate arcs,
       r19); renamed GDS equal to the signed-off one
   * - ``bejar_cvk_fast`` (1.2, 1.8)
     - 0
     - n/a (new layout)
     - within 0.4 ps of sign-off on the views renamed ``bejar_cvk_fast``
       (hold 13.2 against 12.8 ps, an AHB input path); renamed GDS equal to
       the signed-off one (r32)
   * - ``bejar_cvk_eco2`` (1.3, 1.8)
     - 0
     - 99.87% of the ECO database's 29,579 and of the frozen database's
       29,566 (r32)
     - equal to sign-off (setup 25.7, hold 11.6 ps), under the name
       ``bejar_cvk``
   * - ``bejar_cvk_compact_eco`` (1.3, 1.8)
     - 0
     - 99.89% of the compact database's 30,781 (r32)
     - within 1.2 ps of sign-off on the views renamed ``bejar_cvk_compact``
       (hold 13.0 against 11.8 ps); renamed GDS equal to the signed-off one
   * - ``bejar_cvk_lp`` (1.4)
     - 0
     - n/a (new layout)
     - equal to sign-off on the views renamed ``bejar_cvk_lp`` (setup 29.7,
       hold 12.3 ps); renamed GDS equal to the signed-off one
   * - ``bejar_cvk_lp_b0`` (1.5)
     - 0
     - n/a (new layout)
     - equal to sign-off on the views renamed ``bejar_cvk_lp`` (setup 32.0,
       hold 12.5 ps); renamed GDS equal to the signed-off one (r26)
   * - ``bejar_cvk_lp_b1`` (1.5)
     - 0
     - 100% of B0's, with no cell added, removed, moved or resized and 66 nets
       rerouted (sign-off's frozen check, V4 to M9 unchanged); M2, V1, V2,
       M3, V3 and M4 changed (``make gds-layer-diff``)
     - the same
   * - ``bejar_cvk_lp_c0`` (1.6, 1.8)
     - 0
     - n/a (the layout of release 1.6, new against B0); B0's outline, ports,
       pins and pin order (sign-off's frozen check)
     - equal to sign-off on the views renamed ``bejar_cvk_lp`` (setup 30.9,
       hold 10.9 ps); renamed GDS equal to the signed-off one (r32)
   * - ``bejar_cvk_m32`` (1.7, 1.8)
     - 0
     - n/a (the layout of release 1.7, new against C0); C0's outline, ports,
       pins and pin order (sign-off's frozen check against C0's final layout)
     - equal to sign-off on the views renamed ``bejar_cvk_m32`` (setup 24.1,
       hold 11.6 ps); renamed GDS equal to the signed-off one (r32)

Layouts of the derived levels
-----------------------------

The signed-off block ``bejar_cvk`` is pictured in the README. The pictures
below show the fast grade, the compact revision, the low-power derivative,
its base B0, the revision C0 and ``bejar_cvk_m32``, the last three with
their congestion at the placement judgement. Each is written by ``make
layout-picture-final`` or ``make judge-picture`` for its level.

.. figure:: images/fast_layout.png
   :alt: layout of the fast speed grade: eight macros in two rows, logic
         around them

   The fast speed grade ``bejar_cvk_fast``, with the eight macros in two
   rows and the logic around them.

.. figure:: images/compact_eco_layout.png
   :alt: the compact revision, with the 39 cells that its ECO added
         highlighted near the west edge, north of the AHB pins

   The compact revision ``bejar_cvk_compact_eco``, with the 39 cells that
   its ECO added highlighted near the west edge, 20 to 60 um north of the
   AHB pins at the west end of the south edge (r32).

.. figure:: images/lp_layout.png
   :alt: the low-power derivative in the compact outline, with its 36 hclk
         clock gates highlighted among their registers in the band between
         the macro rows

   The low-power derivative ``bejar_cvk_lp`` in the compact outline, with
   its 36 hclk clock gates highlighted among their registers in the band
   between the macro rows.

.. figure:: images/lp_b0_layout.png
   :alt: the base B0 in the compact outline, with its 741 spare and tie
         cells highlighted in 57 groups spread by placed-cell density

   The base B0 ``bejar_cvk_lp_b0`` in the compact outline, with its 741
   spare and tie cells highlighted, in 57 groups spread by the density of
   the placed cells (r26).

.. figure:: images/lp_b0_congestion.png
   :alt: global-route congestion map of the base B0 at its placement
         judgement

   Global-route congestion map of B0 at its placement judgement (r26).

.. figure:: images/lp_c0_layout.png
   :alt: the revision C0 in the compact outline, with its 741 spare and tie
         cells highlighted in 57 groups

   The revision C0 ``bejar_cvk_lp_c0`` in the compact outline, with its 741
   spare and tie cells highlighted (r32).

.. figure:: images/lp_c0_congestion.png
   :alt: global-route congestion map of the revision C0 at its placement
         judgement

   Global-route congestion map of C0 at its placement judgement, with one
   track of overflow on one M2 edge in the band between the macro rows
   (r28).

.. figure:: images/m32_layout.png
   :alt: the derivative with sixteen 32-bit macros in the compact outline,
         two macros a bank facing each other across a pin channel, the
         channels kept clear of the global placement

   The kept layout of ``bejar_cvk_m32`` (r30, layout c, with the ECO of
   r32), with its sixteen macros two a bank across each pin channel and the
   channels kept clear of the global placement, as in C0. The few cells in
   the channels are hold and repair cells of the later stages.

.. figure:: images/m32_congestion.png
   :alt: global-route congestion map of the derivative with sixteen 32-bit
         macros at its placement judgement

   Global-route congestion map of ``bejar_cvk_m32`` at its placement
   judgement (r30, layout c), with no overflow and the demand in the band
   between the macro rows.

Derivative with sixteen 32-bit macros
-------------------------------------

``bejar_cvk_m32`` was synthesized from its RTL on the updated kit, laid out
anew in C0's outline and signed off with ``--record`` (r30). Each bank holds
two macros facing each other across a pin channel of 7.56 um, one supply
strap pitch plus a strap width and the tap halo on both sides, rounded up to
whole sites. The grid over the macros has M5 straps at 1.35 um, chosen with
``make ir-estimate``. Three floorplans were routed, and the kept one puts
soft blockages over the channels, as in C0. Left open, the channels took
1,361 flip-flops of other units, and full load rose to 14.084 mW, over the
limit of 13.795 mW. Release 1.8 keeps that layout and adds the handshake
mends to it by a functional ECO, as it does to C0's layout of release 1.6
(r32). The main figures against C0 follow, those of both layouts from r28
and r30 and the rest from r32. Run record r30 gives the whole table of
release 1.7.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0
     - ``bejar_cvk_m32``
   * - macros
     - 8 ``fakeram_256x64``, 5,617.9 um2
     - 16 ``fakeram7_256x32``, 5,617.9 um2
   * - pin channels, width, macro pins a channel
     - 4, 10 um, about 278
     - 8, 7.56 um, 150
   * - placed cells, cell area
     - 28,140, 4,388.2 um2
     - 27,973, 4,396.6 um2
   * - overflow at the placement judgement (r28, r30)
     - 1
     - 0
   * - band / east strip at 80% (placement, r28, r30)
     - 22.9% / 0.2%
     - 13.4% / 0.4%
   * - setup at SS, hold at FF (sign-off)
     - +30.9 ps, +10.9 ps
     - +24.1 ps, +11.6 ps
   * - worst register to macro at SS (releases 1.6 and 1.7, r30)
     - +124.5 ps
     - +91.3 ps (through the enable gates)
   * - IR drop (sign-off), VDD / VSS
     - 1.01% / 1.10%
     - 1.94% / 1.85%
   * - power in sign-off's IR and power checks, supply at 0.7 V
     - 54.7 mW, about 78 mA
     - 103.4 mW, about 148 mA
   * - standard-cell idle / full load at TT
     - 1.176 / 13.484 mW
     - 1.188 / 13.663 mW
   * - macro enables, workload run
     - 38,912 (36,864 lookups, 2,048 writes)
     - 40,960 (36,864 lookups, 4,096 writes)
   * - SLVT share
     - 25.2%
     - 20.6%
   * - hold repair cells
     - 370, 23.1 um2
     - 302, 18.8 um2 (290 of release 1.7, 12 from the ECO)

The macro power is charged on every clock edge, enabled or not, so the
halved reads show only in the count of macro enables. The writes double,
because a host word write enables both macros of its bank.

SLVT cells
~~~~~~~~~~

``make slvt-breakdown`` counts the SLVT cells of the final layout by the
stage that made them SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - B0
     - C0
     - ``bejar_cvk_m32``
   * - synthesis
     - 2,511
     - 3,040
     - 2,608
   * - global placement and spares
     - 1,164
     - 1,752
     - 1,361
   * - placement repair
     - 1,932
     - 365
     - 1,220
   * - clock tree and its repair
     - 845
     - 1,936
     - 581
   * - routing, hold ECO, final
     - 0
     - 0
     - 0
   * - total
     - 6,452 of 30,221 (21.3%)
     - 7,093 of 28,135 (25.2%)
     - 5,770 of 27,955 (20.6%)

The table reads the layouts of releases 1.5, 1.6 and 1.7 (r30). The ECO of
release 1.8 adds one SLVT inverter to each of C0 and ``bejar_cvk_m32``, which
end at 7,094 of 28,140 (25.2%) and 5,771 of 27,973 (20.6%) SLVT cells (r32).

C0's rise comes from the setup repair at its tree stage. After the chain
order that repair started from 87 failing ends, against B0's 9, and sized
the whole design together, turning 1,625 cells SLVT, 89% of them on paths
that met when it began. About 1.6 of C0's 3.9 points come from its fewer
cells. The derivative's tree stage made 581 of its SLVT cells, and the
breakdown does not show why its repair sized less than C0's.

Hold cells removed
~~~~~~~~~~~~~~~~~~

The hold ECO stage of ``bejar_cvk_m32`` first removes each hold cell of the
repair whose end keeps the aim of 10 ps at FF in both modes without it, with
a guard of 2 ps. On the kept layout it removed 178 cells (D 122, SI 56) and
put 2 buffers back, and the worst hold at FF was 11.6 ps in both modes. On a
copy of C0 the same removal took 145 cells and put one back. Without the
setting the stage writes a database byte-identical to C0's.

Closed work
-----------

Six closed items are given in full below. The rest of the closed work is
the following:

- the specification, reference model, RTL and testbench at full size, with
  the resets tested from random starts
- constraints by mode, speed grade and ``hrst_n`` budget, the flow from
  synthesis to GDS, and the hand-off views of the eleven levels, with SDC
  files that stand alone
- the kit update, its check, and the ECO on the frozen routed database
- the compact derivative (release 1.1)
- the fast speed grade at 841 ps (r17, r19, r20)
- the base ``bejar_cvk_lp_b0`` with 684 spares in 57 groups and its
  metal-only revision ``bejar_cvk_lp_b1`` of release 1.5, in which the key
  fields are cleared while ``key_valid`` is 0, made with 32 spares and 66
  rerouted nets, with six masks changed (M2, M3, M4, V1, V2, V3) and no cell
  or held layer changed (r26, r27)
- the gating proof's failing input, which now requires a refutation with a
  counterexample and fails on an undecided verdict (review finding J4)
- sign-off's 770 hclk port registers in the derivative against 1,114 in the
  compact revision, explained under "hclk arrival in the low-power
  derivative" in the open items, and the own clock arrival figure over every
  port register
- the whole sign-off of the eleven levels of release 1.7 from a clean
  checkout (r31) in both modes at SS, TT and FF, the own checks and the
  release runs
- the whole sign-off of the eleven levels of release 1.8 from a clean
  checkout (r34), with the own checks, and the release runs of the five
  levels that release 1.8 made
- coverage and mutants in CI, for the released RTL and the patched RTL
- the README shortened to under 8,000 characters, with the targets, the
  level descriptions, the closed work, the further open items and the RTL
  of each level moved to this document and to Building Bejar-CVK, none
  dropped

Reset path ECO (release 1.3)
   One patch serves the fast grade and both revisions. It is proved by
   ``make bus-cone`` and exercised by the directed benches
   ``make reset-cycle`` and ``make crossing-clear``. The cone was copied
   into the routed ECO and compact databases with every point proved, six
   AHB outputs changed and 22 gates copied. ``hrst_n`` at 1.25 ns is met by
   +416.4 and +488.0 ps where it missed by 170.7 and 166.4 ps, hold at FF is
   11.7 and 11.9 ps, and 99.90% and 99.91% of instances are unchanged (r21).

Low-power derivative ``bejar_cvk_lp`` (release 1.4)
   The 36 clock gates on the host-written hclk registers come as a second
   patch. It is proved equal to the patched RTL with each gate taken as a
   load enable (``make gating-proof``, which fails an enable that takes
   ``hwrite``). Idle standard-cell power is 1.183 mW against 1.854 mW, 8.6%
   of a full load of 13.729 mW. Setup is +29.7 ps at SS and hold +12.3 ps
   at FF after a hold ECO stage of 5 buffers, and the hclk port skew is
   5.5 ps at SS (r23, r24).

Finding G4 of the case review
   A stale queue entry after ``hrst_n`` with a wrapped queue is covered by
   the directed bench ``make queue-wrap-reset`` on the released, patched and
   derivative RTL, which fails when ``keep_write`` is cut.

Revision C0 ``bejar_cvk_lp_c0`` (release 1.6)
   Eight single-clock chains, six on vclk of 658 or 659 flip-flops and two on
   hclk of 558 and 559, ordered after the tree with each clock leaf as one
   stretch and a window of 6 ps, load in 659 shift cycles (6.59 us) against
   1,117 (11.17 us). The hold repair, with the kit's hold cells and margins of
   12 ps (D) and 12.5 ps (SI) set from the measured gap, placed 370 cells of
   23.1 um2 against B0's 2,551 of 203.1 um2, and the cell area is 4,387.8 um2
   against the goal of 4,520 um2. Setup is +30.9 ps at SS and hold +10.9 ps at
   FF. Idle power is 1.176 mW, 8.7% of 13.484 mW. The mean arrival at the four
   groups of port registers meets the drop-in rule against B0 (r28).

Derivative ``bejar_cvk_m32`` (release 1.7)
   The lattice stands in sixteen 32-bit macros, two a bank. The pin channel
   of 7.56 um is derived from the M5 strap pitch and the tap halo, and the
   floorplan log shows a VDD and a VSS strap in every channel row. The grid
   over the macros was set from the IR estimate, which gave 1.94% on VDD at
   M5 straps of 1.35 um against 2.23% at C0's 2.7 um, and sign-off then read
   1.94% and 1.85%. The placement judgement shows no overflow, with 13.4% of
   the band's map cells at 80% or more against C0's 22.9%. With soft
   blockages over the channels, full load is 13.661 mW and idle 1.188 mW,
   within B0's 13.795 mW and 1.39 mW. The macro enables hold on the final
   netlist, one macro of a bank in a lookup and both in a host word write.
   The lattice bench matches the wide lattice with every word written and
   every node read, the derate check matches every derate to an instance,
   and the level's RTL equals C0's with the lattice boxed, each with its
   failing input. The hold ECO stage removed 178 hold cells that no end
   needed, and the SLVT breakdown places C0's rise at its tree stage's
   repair. Setup is +24.2 ps at SS and hold +11.6 ps at FF (r30).

Handshake mends (release 1.8)
   A start of frame in the cycle in which the idle time runs out no longer
   takes the idle load and the tagged load together, and a sample armed just
   before hclk stops is reported done when hclk runs again. Both mends are
   in the RTL of the five current levels. ``make commit-race`` and ``make
   sample-rearm`` drive the faults' inputs at the ports: on the RTL without
   the mends they show key_fg red 0x000 where the committed set gives 0x567
   and ``STATUS`` stuck at 0x00000880, on the mended RTL 2,090 keys and 12
   trials pass. The fast grade was laid out again; eco2, compact_eco, C0 and
   ``bejar_cvk_m32`` take the mends by the functional ECO on their routed
   databases (34, 34, 11 and 11 gates), so that C0's drop-in arrivals and
   the derivative's placement stay as released. Each signed off with
   ``--record`` and passed its own checks (r32).

Open items
----------

Every open item is given here. The README repeats those that matter to a
chip.

Handshake faults in the superseded levels
   ``bejar_cvk``, ``bejar_cvk_eco``, ``bejar_cvk_compact``,
   ``bejar_cvk_lp``, B0 and B1 keep their RTL and both faults that release
   1.8 mends: a frame keyed with a parameter written after its commit when
   its start of frame meets the idle time, and a sample never reported done
   when hclk stops in its window. The integration notes give how a chip that
   keeps them avoids both.

Arm right after a done, with hclk then stopped
   With the mends, an arm written within about three hclk cycles of the
   previous sample's ``SAMPLE_DONE`` waits until hclk has seen vclk's done
   fall. If hclk stops at once after such an arm, the sample is taken after
   hclk runs again, 82 hclk cycles after the restart in the bench's case,
   with that sample's results. The interface specification allows it
   (every handshake waits for a stopped clock).

Mutant 0 of the mended RTL
   At the five current levels sign-off's mutant run leaves mutant 0 alive:
   the clear of the hclk synchronizer of the sampler's done cut. With the
   mends no port shows it, since an arm write is refused through the link
   reset that follows ``hrst_n``. ``make status-sync-reset`` kills it
   outside that run (tb/pending).

One renamed sink in the ECO revisions' clock trees
   Synthesis of the mended RTL names the sampler's done
   ``u_sampler.done$_SDFF_PP0_`` where the start databases have
   ``u_sampler.done$_SDFFE_PP0P_``. The ECO renames it, so that the final
   netlists prove equivalent, and the frozen checks of eco2 and compact_eco
   except that one sink of the clock tree, with the reason. The cell, place
   and clock net are the start's.

The ECO's hold buffers of the derivative
   The ECO's repair added 12 ordinary buffers (``feco_hold_*``, BUFx2) for
   hold on the global route's estimate, where the derivative's own hold ECO
   had aimed at 10 ps on the extracted wires; after routing no end was
   short. The hold buffer table counts only the layout's hold cells and
   leaves them out.

Hold margin of the frozen and ECO databases
   Hold at FF has 9.7 ps of margin in the ECO database and 7.3 ps in the
   frozen one, under the 10 ps aimed at for flat timing at the top. The
   revision ``bejar_cvk_eco2``, which replaces the ECO views, has 11.6 ps
   (r32).

``hrst_n`` on the views of releases 1.0 and 1.1
   Views of release 1.0 (frozen, ECO) and 1.1 (compact) still in use need
   ``hrst_n`` within 1.0 ns. At 1.25 ns six AHB outputs miss by up to
   170.3 ps (r18). The revisions of release 1.3 replace the ECO and compact
   views. The frozen database of the installed kit is not revised.

Mutant 30
   Mutant 30 survives sign-off's mutant run in the released and the patched
   RTL. It changes only the arm synchronizer inside a link hold, which no port
   shows within the specification, and sign-off's bench may not reach inside
   the design. It stands in tb/pending for the fast grade, both revisions, the
   derivative and its base B0, and for B1 and C0, whose draw numbers the same
   mutant 31; the draw of ``bejar_cvk_m32``'s mended RTL ends before it. The
   directed bench ``make crossing-clear`` kills it on every RTL set outside
   that run. Two
   mutants of the default draw and four of the draw with seed 2 survive in the
   released RTL (r06).

Worst hold of the compact revision's views
   The compact revision's views read its worst hold, an AHB input path,
   1.2 ps better than sign-off (13.0 against 11.8 ps, within the check's
   5 ps, r32), and the fast grade's 0.4 ps better (13.2 against 12.8 ps). The stand-alone SDC takes the input delay from the mean clock
   arrival at FF, sign-off from a reference register's arrival (integration
   notes, section "Reset path ECO revisions (release 1.3)"). The other
   levels' worst holds are register paths and agree to 0.1 ps.

Directed reset benches on RTL only
   The directed reset benches run on RTL only, since they look inside the
   design. The netlists of the revisions, the derivative, B0, B1, C0 and
   ``bejar_cvk_m32`` are covered by their equivalence with their RTL, not by
   these benches. The queue-wrap bench also holds one flop of the request
   synchronizer for one edge to model a late synchronizer, since a
   zero-delay run brings both crossings in on the same edge.

Band congestion of the base B0
   At its placement judgement the base has 22.4% of the band's map cells at
   80% or more, against the derivative's 22.3%, and misses that target by
   0.1 point. Three arrangements of the groups' cells were tried, and the
   one kept came closest and has no global-route overflow (r26).

Key fields of B1
   B1's key fields keep 99.8 ps of their 410 ps budget at SS, against
   313.9 ps in B0, since ``key_valid`` reaches the 24 gates over the east
   strip (r26).

Hold buffer table
   The hold buffer table by mode and corner is an estimate from the final
   timing, not from the repair itself.

hclk arrival in the low-power derivative
   The derivative's mean hclk arrival at the port registers is 170.2 ps at
   SS and 98.0 ps at FF, 61 and 33 ps later than the compact revision's,
   since every gated branch holds a gate. The skew stays at 5.5 ps. A chip
   that puts ``bejar_cvk_lp`` in place of a compact cell must rebalance hclk
   at the block's pin (integration notes, section "Idle power derivative
   (release 1.4)"). B0 and B1 share this, with 169.5 ps at SS and
   97.4 ps at FF over their 770 port registers (r26).

   Sign-off counts 770 hclk port registers in the derivative, B0 and B1
   against 1,114 in the compact revision, and the project's own figure
   (``make clock-arrival``) gives the same count. The 344 that left are
   bits 0 to 31 and 64 to 74 of the eight queue entries, which load from
   the staging registers alone. In the compact revision their load enable
   took ``hrst_n``, so they captured it. In the derivative that enable is
   the gate's, and a path into a gate's enable ends at the gate, so they
   capture no port. The 741 registers that capture an AHB input and the
   500 that launch an AHB output are the same in both designs; those that
   capture ``hrst_n`` fall from 1,093 to 493, and 715 of the 770 sit behind
   a gate. Sign-off's mean arrival, and the views', is taken over every
   hclk register, which differs from the port registers' mean by under
   0.3 ps.

Placement judgement of C0
   C0 keeps B0's flip-flops and clock gates at B0's global places, so that
   its hclk tree meets the drop-in rule (run record r28 gives the four
   layouts). At its placement judgement this leaves one track of
   global-route overflow on one M2 edge in the band between the macro rows,
   and 22.9% of the band's map cells at 80% or more against B0's 22.4%. The
   routed stages have no overflow and detailed routing ends clean. C0's own
   placement had no overflow and 16.3%, but missed the rule by 1.64 ps at
   the AHB input registers at FF.

Port timing of C0 against B1
   C0's hclk reaches the AHB input registers 0.81 ps earlier than B0's at
   FF, within the rule with little room. Its port arcs moved against B1's
   views by up to about 100 ps at SS and 60 ps at FF, within sign-off's port
   budgets; the key fields leave it sooner with a weaker final stage
   (integration notes, section "All-layer revision C0 (release 1.6)").
   Its scan links measure 11,008 um against B0's 9,570 um (r28).

Scan chain 7 in the levels through B1
   In every level through B1, scan chain 7 (hclk) holds 1,117 flip-flops
   against 564 or 565 in the vclk chains and sets the shift time (11.17 us a
   load at 10 ns). C0 has its own chains and is not a drop-in for scan
   (integration notes, section "All-layer revision C0 (release 1.6)").

Benches and checks outside CI
   To keep CI near 20 minutes, it no longer runs the benches of the patched
   RTL at the standard grade and of the derivative's RTL, and C0's placement
   and its layout check with the chain table run in ``make signoff`` only,
   as do the placement, layout check and further own checks of
   ``bejar_cvk_m32``.
   ``make signoff`` runs all of them (Building Bejar-CVK, section
   "Continuous integration").

DRC windows
   DRC was judged on 42 of the die's 208 windows in release 1.0 and on 36 of
   168 in the compact derivative, as sign-off draws them.

Estimates that involve the macros
   Timing, power and IR drop that involve the macros rest on their abstract,
   typical-only views and are estimates. The IR figure assumes every M9
   supply pin is fed along its length (integration notes, section "Power").

Clock arrival in the shift SDC files
   The released levels' shift SDC files take the mean vclk arrival from a
   session with the clock gates' arcs conditioned, 3 to 5 ps off sign-off's
   (integration notes, section "Scan"). The revisions' take it
   unconditioned.

Supply and port timing of ``bejar_cvk_m32`` against C0
   The derivative takes C0's slot, but sign-off's power gives it 103.4 mW
   at TT, about 148 mA at 0.7 V, against C0's 54.7 mW and about 78 mA,
   since each narrow macro is charged about as much as a wide one. A chip
   that places it must rerun its share of the static drop with this
   current. Its port arcs moved against C0's views by up to about 117 ps at
   SS on the key outputs' clock to output, within sign-off's port budgets,
   so a chip that timed a port against C0's views with less margin must time
   it again (integration notes, section "Derivative with 32-bit lattice
   macros (release 1.7)").

IR estimate of ``bejar_cvk_m32``
   ``make ir-estimate`` reads the placement before the tree and leaves out
   the leaf clock buffers beside the macros, and on layout a it came out a
   quarter below sign-off. The choice of the grid rests on the gain of one
   pitch over another, not on the absolute figure.

Lattice writes in the locked testbench
   The locked testbench does not catch a write that leaves out the lower
   macro when the half bit is 1. Its workload writes with the half bit at 0,
   and the random run reads back few of those words. ``tb/pending`` lists
   the gap, and the lattice bench and the macro enable check catch such a
   write.

Equivalence of ``bejar_cvk_m32``'s RTL with B1's
   The proof boxes the datapath units together with ``cvk_lattice``, as the
   clock gate proof does. With the lattice alone boxed, the paired job left
   40 points undecided, while the job from reset found the two equal.

Read registers of ``bejar_cvk_m32``
   The read registers stand at the channel mouths in the band, not in the
   channels as the plan first put them (layouts a to c of r30).

Hold cells of ``bejar_cvk_m32``
   14 D hold cells (0.82 um2) are still asked for by no mode or corner of
   the final timing (r30). The removal of the hold ECO stage was seen to fail only
   on edited copies of its script (no list for the removal, a raised shift
   aim), not by a make target.

Spares of ``bejar_cvk_m32``
   The 63 spare groups bring every cell within 14.7 um of a group centre at
   global placement, but on the routed layout one cell lies 20.0 um from
   the nearest centre (mean 4.4 um), against C0's 11.9 um at most (r30).

SLVT cells of ``bejar_cvk_m32``
   The derivative's tree stage made 581 of its SLVT cells against C0's
   1,936 with its chains ordered the same way, and the breakdown does not
   show why its repair sized less.

Order of the plan reviews
   The plans of the compact derivative and of the fast grade were reviewed
   by cases after their first layouts, and the fast grade's after its RTL
   change, not before. Release 1.3's plan was reviewed before the ECO's
   stages and the patch were written (design review).
