r28: the all-layer revision C0
==============================

The revision ``bejar_cvk_lp_c0`` of release 1.6 (plan, section "Scan and
hold recovery, revision C0 (release 1.6)") was built in
``build/bejar_cvk_lp_c0`` on 8 threads from the revision's synthesized
netlist, judged at placement against B0 (r26), and signed off with
``--record``. Four layouts were made (a to d below), each from the flow as
committed at the time: a in f8533e8 and 7e4c985, b and c in the trial commit
eea5062, d in e559e7f. The kept layout is d.

Chain order
-----------

The first order took each flip-flop's own arrival and went to the nearest
flip-flop within a 10 ps window. Before repair its links then had this hold
slack at FF:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Least
     - 5th percentile
     - Median
     - Below 12 ps
   * - within one clock leaf
     - 3,125
     - 12.4 ps
     - 15.1 ps
     - 17.3 ps
     - 0
   * - between two leaves
     - 1,933
     - -10.9 ps
     - -3.6 ps
     - 9.2 ps
     - 1,232

A link between leaves at equal mean arrival had 9.8 ps at the median, so
the derate on the leaves' unshared branches, not the arrival, decides it.
The hold repair at the tree stage then took 1,230 buffers for the scan
inputs. The order was changed to take each clock leaf as one stretch, with
the window applied to the leaves' mean arrivals and set to the derived 6 ps
(plan, section "Stitch and order"). The same stage then took 145. On the
kept layout the eight chains change leaf 278 times, and their links measure
9,798 um from pin to pin as stitched at placement and 11,008 um after the
order, against B0's 9,570 um.

Hold margins
------------

``make hold-gap`` timed hold at FF in both modes on B0's routed database
before its hold ECO (build ``bejar_cvk_lp_b0``, 12 s)::

   hold gap func D 3783 0.08 0.11 2.82 5.91 28.24
   hold gap func SI 5061 -0.03 0.02 2.74 6.17 17.01

(ends, mean, median, 95th and 99th percentile and largest gap of the
estimate over the extracted wires, in ps). Every end was at or above the
15 ps margin on the estimate and none fell below 10 ps extracted. Among the
ends within 2 ps above the margin, the largest gap to sign-off was 1.86 ps
for D (71 ends) and 2.30 ps for SI (1,135 ends), so the margins became
12.0 and 12.5 ps. On C0's routed database the same table found 0 ends below
10 ps extracted at these margins, and the hold ECO stage buffered one end.

Placement judgement
-------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (H / V / total)
     - Band at or above 80 / 90 / 100%
     - Core at or above 80 / 90 / 100%
     - Placed setup SS vclk
   * - B0 (r26)
     - 0 / 0 / 0
     - 22.4 / 4.4 / 0.1%
     - 8.2 / 1.6 / 0.0%
     - +12.9 ps
   * - a: C0's own placement
     - 0 / 0 / 0
     - 16.3 / 1.3 / 0.0%
     - 6.3 / 0.5 / 0.0%
     - +7.4 ps
   * - d: flip-flops and clock gates at B0's places (kept)
     - 1 / 0 / 1
     - 22.9 / 4.8 / 0.1%
     - 8.4 / 1.7 / 0.0%
     - +10.3 ps

The kept layout leaves one track of overflow on one M2 edge at the
placement judgement, at (61.6, 43.3) um in the band between the macro rows.
The router's global route after the tree has none, and detailed routing
ends with 0 violations. The target of no overflow at the judgement is
missed by that track.

Clock arrival at the port registers
-----------------------------------

``make clock-arrival-dropin`` against B0, differences of the mean arrival in
ps (FF rule for the input groups: -10 to 0; every other: -10 to +10):

.. list-table::
   :header-rows: 1

   * - Layout
     - pixel in, FF
     - AHB in, FF
     - AHB out, FF
     - key out, FF
     - pixel in, SS
     - AHB in, SS
     - AHB out, SS
     - Result
   * - a: C0's own placement
     - -5.29
     - +1.64
     - +2.65
     - +0.82
     - -8.88
     - -7.93
     - -7.62
     - fails AHB in at FF
   * - b: flip-flops and clock gates at B0's places
     - -3.65
     - +3.39
     - +3.69
     - +0.12
     - -4.07
     - +4.75
     - +5.29
     - fails AHB in at FF
   * - c: as b, hclk root buffer beside its port
     - -4.23
     - +0.25
     - -0.74
     - -1.32
     - -5.22
     - -11.39
     - -12.17
     - fails three means
   * - d: as b, hclk root and the five buffers it drives in SLVT (kept)
     - -4.25
     - -0.81
     - -0.45
     - +0.39
     - -4.88
     - -7.46
     - -6.83
     - passes

In a the root buffer stood beside the port, where B0's stands 18 um away,
so the port's wire, driven by the ports' RVT driving cell, was short, which
counts about six times more at SS than at FF. Any change of the tree's own
delay moves SS at least as far as FF, so a could not be mended within the
SS tolerance. Layout b kept B0's sinks and came out later at both corners,
which a uniform cut of delay can mend: c cut the port's wire and overshot at
SS, d made the trunk faster and kept the skew as built.

Hold repair
-----------

``make hold-buffer-table`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Pin
     - B0 buffers
     - B0 area
     - C0 buffers
     - C0 area
   * - D
     - 275
     - 22.4 um2
     - 183
     - 11.9 um2
   * - SI
     - 2,230
     - 177.0 um2
     - 187
     - 11.3 um2
   * - mixed
     - 46
     - 3.7 um2
     - 0
     - 0
   * - all
     - 2,551
     - 203.1 um2
     - 370
     - 23.1 um2

Each of C0's hold cells lies beside the pin it delays: the nearest load is
0.51 um away at the median, 0.78 um at the 90th percentile and 5.0 um at
most (measured on the final database by cell centres).

B0's were ``BUFx2`` (1,963) and ``BUFx4`` (588). C0's are ``HB1xp67_R``
(303), ``HB2xp67_R`` (22), ``HB4xp67_R`` (17), ``HB3xp67_R`` (4) and 24
ordinary buffers that the setup repair placed for hold. In both levels the
func and shift modes ask for the same chains. At C0's FF corner 104 D and
171 SI buffers are asked for, at SS 36 and 16, and 79 D and 16 SI buffers
by no mode or corner of the final timing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (r26)
     - B1 (r26)
     - C0 (r28 d)
   * - placed cells
     - 30,221
     - 30,221
     - 28,135
   * - cell area
     - 4,587.5 um2
     - 4,587.5 um2
     - 4,387.8 um2
   * - hold repair cells, D / SI / mixed
     - 275 / 2,230 / 46, 203.1 um2
     - B0's
     - 183 / 187 / 0, 23.1 um2
   * - chains, longest
     - 7 vclk of 564 or 565, 1 hclk of 1,117; 1,117
     - B0's
     - 6 vclk of 658 or 659, 2 hclk of 558 and 559; 659
   * - one load at 10 ns
     - 11.17 us
     - 11.17 us
     - 6.59 us
   * - scan links, pin to pin
     - 9,570 um
     - 9,570 um
     - 11,008 um
   * - overflow, band at 80% (placement)
     - 0, 22.4%
     - B0's
     - 1, 22.9%
   * - setup at SS, hold at FF (sign-off)
     - +32.0, +12.5 ps
     - +32.0, +12.5 ps
     - +30.9, +10.9 ps
   * - key fields' worst output setup slack at SS
     - +313.9 ps
     - +99.8 ps
     - +196.3 ps (``key_alpha[0]``)
   * - hclk at the 770 port registers, SS / FF
     - 169.47 / 97.43 ps
     - the same
     - 162.01 / 96.62 ps
   * - idle, full load (TT)
     - 1.220, 13.795 mW
     - 1.221, 13.807 mW
     - 1.176, 13.484 mW
   * - SLVT share
     - 21.3%
     - 21.3%
     - 25.2%

Sign-off
--------

``signoff run signoff/bejar_cvk_lp_c0.toml --record`` on layout d::

   PASS  frozen       4 of 4 items passed, 100 s
   PASS  slack        42 of 42 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 691 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bejar_cvk_lp_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +30.9 ps at SS in func and +247.2 ps in shift, hold +10.9 ps
at FF in both modes, and the cell area 4,387.8 um2 against the goal of
4,520 um2. Layout a had passed the same checks but the record (setup
+27.2 ps, hold +11.3 ps, margins 12.5 ps for D and 12 ps for SI).

``make equiv-each BUILD=build/bejar_cvk_lp_c0`` proved C0's placed and
final netlists equal to B1's RTL (``EQUIVALENT (exit 0)``, 12 and 13 s),
with ``scan_en`` at 0 and the scan outputs left out. ``make
own-checks-lp-c0`` passed every check, each failing input failing as it
should.

Not met or not checked
----------------------

- One track of global-route overflow at the placement judgement of the kept
  layout (above); the band at 80% is 22.9% against B0's 22.4%.
- The scan links are 15% longer than B0's, on functional ``QN`` nets; setup
  at SS is 1.1 ps below B0's.
- The port arcs moved against B1's views (integration notes, section
  "All-layer revision C0 (release 1.6)"); sign-off's port budgets pass, but
  a chip that used B1's arcs with less margin must time again.
- The window W was derived from the library and checked against the links'
  slack before repair on layout a only.
