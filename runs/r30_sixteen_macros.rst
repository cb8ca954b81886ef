r30: derivative with sixteen 32-bit macros
==========================================

The derivative ``bejar_cvk_m32`` of release 1.7 (plan, section "Lattice in
32-bit macros, derivative bejar_cvk_m32 (release 1.7)") was synthesized from
its RTL on the updated kit (25,269 cells, 16 macros), laid out in
``build/bejar_cvk_m32`` on 8 threads, judged at placement against C0 (r28)
and signed off with ``--record``. Three floorplans were laid out and routed
(a to c below), and a fourth was tried up to the tree. The kept layout is
c, from commit 743f630.

Channel and grid
----------------

The pin channel is derived from the core grid's M5 straps (0.12 um wide,
VDD every 5.4 um from 0.3 um off the core's west edge, VSS 2.7 um after VDD)
and the tap halo of 1 um on each side: 5.4 + 0.12 + 2 x 1.0 = 7.52 um,
7.56 um in whole sites. The floorplan log shows both supplies in every
channel row::

   floorplan: channel 7.560 um, banks 24.280 um, rows 25.164 to 122.284 um, east strip 13.796 um
   channel of bank 0: rows 34.524 to 40.084 um, straps VDD 39.180 VSS 36.480
   channel of bank 1: rows 58.804 to 64.364 um, straps VDD 60.780 VSS 63.480
   channel of bank 2: rows 83.084 to 88.644 um, straps VDD 87.780 VSS 85.080
   channel of bank 3: rows 107.364 to 112.924 um, straps VDD 109.380 VSS 112.080

Banks 4 to 7 repeat these columns in the south row. ``make ir-estimate``
then timed the static drop of the first placement at TT with each macro at
its Liberty power (3.09 mW) plus 3 mW and the supplies at their M9 pins
(about 2.5 minutes a run on 2 threads). Scaled by C0's sign-off over C0's
own estimate (VDD 1.145, VSS 1.055):

.. list-table::
   :header-rows: 1

   * - Grid over the lattice macros
     - VDD
     - VSS
     - Supply
   * - C0, M5 at 2.7 um
     - 1.01% (sign-off)
     - 1.10% (sign-off)
     - 84.6 mA
   * - derivative, M5 at 2.7 um
     - 2.23%
     - 1.89%
     - 154.5 mA
   * - derivative, M5 at 1.35 um (kept)
     - 1.94%
     - 1.78%
     - 154.5 mA
   * - derivative, M5 at 0.9 um
     - 1.90%
     - 1.70%
     - 154.5 mA

The estimate's worst points lie at the macros' own pins. Sign-off's lie on
standard cells beside the macros, and its drop on the kept layout was 1.94%
on VDD (13.6 mV at ``rebuffer842``, 59.0, 1.9) and 1.85% on VSS. The
estimate reads the placement before the tree, so it leaves out the leaf
clock buffers beside the macros. On layout a, sign-off read 2.07% and 2.31%,
about a quarter above the scaled estimate.

Floorplans
----------

a. Channels open. The placement judgement showed one track of overflow on
   one M2 edge at (4.56, 57.57), beside the vclk root gates, whose outputs
   carry the unbuffered gated branches of 1,431 and 1,554 sinks until the
   tree is built, among the enable registers crowded there. A partial
   blockage at 50%, 5 um wide east of the gates, cleared it (overflow 0,
   band 7.3% at 80%). Routed and signed off (SIGNOFF PASS, setup +28.6 ps,
   hold +10.4 ps after the port aim below), but the own power check failed:
   full load 14.084 mW against the limit of 13.795 mW. The clock group rose
   from C0's 2.901 mW to 3.440 mW at full load, sequential 6.902 to
   6.998 mW, combinational 3.680 to 3.647 mW. The channels held 1,361
   flip-flops (foreground delay line 399, queue 360, lattice index 143 and
   others, against 55 in C0), and the vclk tree took 290 buffers against
   C0's 167, 244 of them BUFx6f leaves in the macro rows.
b. Each bank's 32 read registers and their selects fenced into its channel
   (exclusive regions), channels otherwise closed. The judgement showed one
   track of overflow in the band at (38.76, 54.72) and the band at 20.0%,
   placed setup +7.5 ps, and the tree stage stopped on its own rule: two
   queue clock gates 15.5 and 16.0 um from the centre of their registers.
   Dropped.
c. Soft blockages over the channels, as in C0 (kept). The read registers
   stand at the channel mouths in the band (234 of 256), and the channels
   hold 58 flip-flops. Full load 13.661 mW.

Placement judgement against C0
------------------------------

From ``make place-judge`` (congestion at 80/90/100% of capacity, share of
the map cells outside the macros)::

   global route usage and overflow (H/V/total): Total          1572380        295911           18.82%             0 /  0 /  0
   judge setup ss vclk: WNS 11.2 ps, TNS 0.0 ps, 0 failing endpoints
   congestion band: 9840 map cells, median 67%, 95th percentile 85%, max 100%, at or above 80/90/100%: 13.4/1.6/0.0% of cells
   congestion channels: 7154 map cells, median 41%, 95th percentile 57%, max 94%, at or above 80/90/100%: 0.3/0.0/0.0% of cells
   congestion east strip: 4825 map cells, median 53%, 95th percentile 70%, max 89%, at or above 80/90/100%: 0.4/0.0/0.0% of cells

C0's placement read overflow 1, band 22.9/4.8/0.1%, channels 0.3/0.0/0.0%,
east strip 0.2/0.0/0.0% and setup +10.3 ps. The east strip, 13.80 um wide
against C0's 24.04 um, holds 955.6 um2 of cells on its 1,490 um2 at
placement, a density of 64.1% against C0's 57.9% (65.6% and 59.0% on the
routed layouts), counted from the placed DEFs without taps and fill. The congestion map
(``doc/images/m32_congestion.png``) shows the demand in the band between the
rows, and the layout picture (``doc/images/m32_layout.png``) the sixteen
macros with the cells kept out of the channels.

Hold
----

The first sign-off of layout a read 9.6 ps at FF, at ``ahb_hwdata[21]`` to
a queue entry register, which the flow timed at 11.6 ps: the flow takes the
external delay of an input port from its own mean clock arrival. The hold
ECO stage now aims at 12.5 ps on paths from input ports
(``HOLD_ECO_PORT_AIM``), and sign-off then read 10.4 ps. On the kept layout
the stage removed 178 hold cells of the repair (D 122, SI 56) whose ends
kept 12 ps at FF in both modes without them, and put 2 buffers back::

   hold eco: 178 hold cells removed (D 122, SI 56)
   hold eco: worst hold slack at FF after removal 11.6 ps in func, 11.6 ps in shift
   hold eco: 2 buffers re-added after removal

``make hold-buffer-table`` counts 290 hold buffers, 17.9 um2: 113 on D pins
(7.20 um2) and 177 on SI pins (10.72 um2). 14 D cells (0.82 um2) are asked
for by no mode or corner of the final timing, which counts against the
repair margin of 12 ps where the removal took the aim of 10 ps plus its
guard. On a copy of C0 the same removal took 145 cells (D 100, SI 45) and
put one back, with the worst hold at FF 10.4 ps, and without the setting it
wrote a database byte-identical to C0's.

Of C0's 79 D and 16 SI cells that no mode or corner asks for, the routing
stage's hold pass placed most. It pads ends that already meet its margin:
rerun with only the ends that miss, it inserts 12 of its 107 cells. 16
cells served ends that were short only at the repair's estimate before
routing, by a median of 3.3 ps (0.4 to 13.1 ps).

SLVT
----

``make slvt-breakdown`` on B0, C0 and the derivative (SLVT cells of the
final layout by the stage that made them SLVT):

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

C0's rise came from the setup repair at its tree stage. After the chain
order it started from 87 failing ends (-34.9 ps worst, -712.9 ps total)
against B0's 9, and sized the whole design together: 4,398 cells resized,
1,625 turned SLVT, 1,445 of them (89%) on paths that met when it began. In
reruns of C0's tree stage, the same start without the hclk trunk resized
125 cells, so the whole-design sizing is an accept decision inside the
repair rather than a need of the paths. The units that gained most were
u_matrix (+246), u_cluster (+129), u_output (+122) and u_interp (+92).
About 1.6 of C0's 3.9 points come from its fewer cells (B0's hold buffers).
The derivative's tree stage made 581 of its final SLVT cells against C0's
1,936; its chains are ordered the same way, and the breakdown does not
show why its repair sized less.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (r28)
     - ``bejar_cvk_m32``
   * - macros
     - 8 ``fakeram_256x64``, 5,617.9 um2
     - 16 ``fakeram7_256x32``, 5,617.9 um2
   * - pin channels, width, macro pins a channel
     - 4, 10 um, about 278
     - 8, 7.56 um, 150
   * - placed cells
     - 28,135
     - 27,955
   * - cell area (goal 4,520 um2)
     - 4,387.8 um2
     - 4,395.3 um2
   * - overflow at the placement judgement
     - 1
     - 0
   * - band / channels / east strip at 80% (placement)
     - 22.9% / 0.3% / 0.2%
     - 13.4% / 0.3% / 0.4%
   * - east strip width, cell density at placement
     - 24.04 um, 57.9%
     - 13.80 um, 64.1%
   * - setup at SS (sign-off)
     - +30.9 ps
     - +24.2 ps
   * - worst macro to read register at SS
     - +67.2 ps
     - +65.7 ps
   * - worst register to macro at SS
     - +124.5 ps
     - +91.3 ps (through the enable gates)
   * - hold at FF (sign-off, both modes)
     - +10.9 ps
     - +11.6 ps
   * - key output setup at SS (sign-off)
     - +196.3 ps
     - +238.0 ps
   * - IR drop (sign-off), VDD / VSS
     - 1.01% / 1.10%
     - 1.94% / 1.85%
   * - power in sign-off's IR and power checks, supply at 0.7 V
     - 54.7 mW, about 78 mA
     - 103.4 mW, about 148 mA
   * - standard-cell idle / full load at TT (own check)
     - 1.176 / 13.484 mW (8.7%)
     - 1.188 / 13.661 mW (8.7%)
   * - macro power (estimate, every edge charged)
     - 48.5 mW
     - 97.0 mW
   * - macro enables, workload run
     - 38,912 (36,864 lookups, 2,048 writes)
     - 40,960 (36,864 lookups, 4,096 writes)
   * - SLVT share
     - 25.2%
     - 20.6%
   * - hold repair cells
     - 370, 23.1 um2
     - 290, 17.9 um2
   * - spares
     - 684 in 57 groups, 57 tie cells
     - 756 in 63 groups, 63 tie cells
   * - chains, one load
     - 6 x 658/659 vclk, 558/559 hclk, 6.59 us
     - the same
   * - wire length
     - 183,514 um
     - 173,994 um

The read-register and address paths are from the routed paths
(``make routed-paths``), timed as sign-off times them; the address half
falls 33 ps with the enable gate ahead of each macro.

Sign-off
--------

``signoff run signoff/bejar_cvk_m32.toml -j 8 --record`` on the kept layout,
12 minutes::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bejar_cvk_m32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage on the derivative's RTL was 99.8% of lines (808 of 810) and 98.6%
of branches, mutants 29 of 30 caught (96.7%) and 20 of 20 control mutants,
and the bench passed on the RTL and on the netlists from four start states.
Its first run stopped in the frozen check, which reads C0's final DEF and
needed the 64-bit macro's LEF among the level's LEFs. Survivor 31, the
sample arm mutant of every derivative, is listed in ``tb/pending``.

``make own-checks-m32`` passed every check (5 minutes): scan shift through
the eight chains, unknowns after reset, SLVT 20.6%, idle 1.188 mW and full
load 13.661 mW (8.7%), outline, kit ban, hand-off timing within 5 ps of
sign-off, the renamed GDS, the derate check and its failing input, the chain
table's failing input, the macro enables on the final netlist and on C0's
RTL with the failing input, the lattice bench and its failing input, the
equivalence of the RTL with B1's and its failing input, the layout check
with both failing inputs, the SLVT breakdown, the hold buffer table, the key
paths (setup at SS 220.7 ps, hold at FF 32.0 ps at worst) and the port arcs
against C0's views (706 of 953 tables moved by more than 3 ps at SS).

Macro enables
-------------

``make macro-enables`` on the final netlist (workload run, every macro's
clock edge judged; the random run is in the plan's table), against C0's
wide macros on C0's RTL (``make macro-enables-c0``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Lookups
     - Writes
     - Enables
   * - C0, each of the 8 wide macros
     - 4,608
     - 256
     - 4,864
   * - derivative, lower macro of banks 0, 2, 4, 6
     - 2,946
     - 256
     - 3,202
   * - derivative, upper macro of banks 0, 2, 4, 6
     - 1,662
     - 256
     - 1,918
   * - derivative, lower macro of banks 1, 3, 5, 7
     - 2,788
     - 256
     - 3,044
   * - derivative, upper macro of banks 1, 3, 5, 7
     - 1,820
     - 256
     - 2,076

Each lookup cycle enabled exactly one macro of each bank, each host word
write both, and none of the 10,827 edges with the keyer stopped and no write
enabled a macro. The failing input, with both macros enabled on lookups,
gave 77,824 enables and failed.

Failed or unchecked
-------------------

- The IR estimate reads the placement before the tree, so it came out a
  quarter below sign-off on layout a. Its choice of pitch rests on the
  relative gain between grids, not on the absolute figure.
- The locked testbench does not catch a write that leaves out the lower
  macro when the half bit is 1; ``tb/pending`` lists it. The lattice bench
  and the macro enable check catch it.
- The equivalence of the derivative's RTL with B1's boxes the datapath units
  with ``cvk_lattice``, as the clock gate proof does: with the lattice alone
  boxed the paired job left 40 points undecided, while the job from reset
  found the two equal.
- The read registers stand at the channel mouths in the band, not in the
  channels as the plan first put them (layouts a to c).
- 14 D hold cells (0.82 um2) are still asked for by no mode or corner.
- The spare groups bring every cell within 14.7 um of a group centre at
  global placement, but on the routed layout one cell (``_30499_``) lies
  20.0 um from the nearest centre (mean 4.4 um), against C0's 11.9 um at
  most. ``runs/bejar_cvk_m32_spares.tsv`` lists the 756 spares as
  ``make spare-report`` writes them, all free.
- The hold removal was seen to fail only by edited copies of its script
  (no list for the removal, a raised shift aim), not by a make target.
