Bejar-CVK specification
=======================

Bejar-CVK is one color-volume chroma keyer of the mix-effects ASIC. It takes a
36-bit RGB stream at one pixel per clock, converts each pixel to luma, hue and
saturation, and keys it twice: by its weighted distance from the sampled
backing color, and by a 16x16x16 lattice that the host loads. The product of
the two alphas, a spill-suppressed foreground and a shadow level leave the
block after a fixed latency. A 32-bit AHB-Lite slave on the fabric clock holds
the parameters, the lattice write queue and the backing sampler.

The block is hardened flat as ``bejar_cvk`` on ASAP7. The ports and registers
are specified in the Bejar-CVK interface specification. This document gives the
arithmetic, the pipeline, the clocking and the floorplan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - vclk
     - ``vclk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - 27 / 8 ps
   * - hclk
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 / 8 ps

The two clocks are asynchronous. Setup is met at SS (0.63 V, 100 C) with 5%
on-chip variation, and hold at FF. In ``shift`` both clocks run at 10 ns and
``test_mode`` and ``scan_en`` are held at 1. In ``func`` both are held at 0.

The duty cycle of vclk at the port must lie between 48% and 52%. The lattice
read uses both edges of vclk, so each path between opposite edges carries an
extra 18 ps of setup uncertainty (2% of the period), 45 ps in all.

Datapath
--------

The pipeline accepts a pixel in every cycle. Its latency from the pixel ports
to the key ports is exactly 28 vclk cycles: a pixel sampled on the pixel ports
at rising edge *n* is sampled by the mixer on the key ports at edge *n* + 28.
The specification's bound is 38.

.. list-table:: Pipeline
   :header-rows: 1

   * - Unit
     - Module
     - Stages
     - Leaves at stage
   * - input register
     - ``cvk_pixel_in``
     - 1
     - 1
   * - matrix
     - ``cvk_matrix``
     - 4
     - 5
   * - CORDIC
     - ``cvk_cordic``
     - 9
     - 14
   * - lattice index and address register
     - ``cvk_lattice_index``
     - 2
     - 16
   * - lattice read
     - ``cvk_lattice``
     - 1
     - 17
   * - interpolation
     - ``cvk_interp``
     - 6
     - 23
   * - combine, spill and output register
     - ``cvk_output``
     - 5
     - 28
   * - cluster distance
     - ``cvk_cluster``
     - parallel, from stage 14
     - 23
   * - foreground delay
     - ``cvk_fg_delay``
     - parallel, from stage 1
     - 23

A unit may move logic between its own stages, and between neighbours, where
timing needs it, as long as the total stays 28.

Below, ``>>`` is an arithmetic shift right (a floor for signed values), and
``clamp(v, lo, hi)`` limits v to the range. Every intermediate is wide enough
that nothing overflows.

Matrix
~~~~~~

The pixel's channels R, G and B (12 bits each) enter as 13-bit signed values
with a zero sign bit. Each row *i* has three coefficients ``M[i][j]`` (14 bits
signed, 4096 is 1.0) and an offset ``OFF[i]`` (14 bits signed, in output
steps)::

   s[i] = M[i][0]*R + M[i][1]*G + M[i][2]*B + OFF[i]*4096 + 2048
   v[i] = s[i] >> 12
   Y  = clamp(v[0],     0, 4095)      12 bits unsigned
   Cb = clamp(v[1], -4096, 4095)      13 bits signed
   Cr = clamp(v[2], -4096, 4095)      13 bits signed

The sums need 29 bits. The reset values are the BT.709 full-range matrix
(871, 2929, 296 / -469, -1579, 2048 / 2048, -1860, -188) with zero offsets.

CORDIC
~~~~~~

Hue and saturation come from the vector (Cb, Cr) by vectoring CORDIC with
three guard bits and angles in units of 1/65536 of a turn. The quadrant fold
puts the vector into the right half-plane::

   if Cb < 0:  x = -Cb*8, y = -Cr*8, z = 32768
   else:       x =  Cb*8, y =  Cr*8, z = 0

Twelve iterations, *i* = 0 to 11, follow, with x and y 19 bits signed and z
taken modulo 65536::

   if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
   else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]

   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

``A[i]`` is atan(2^-i) in these units, rounded. The results are::

   H = ((z + 8) mod 65536) >> 4                 12 bits, 4096 a full turn
   S = min(4095, (x*19898 + 131072) >> 18)      12 bits

19898 is 2^15 divided by the CORDIC gain of 1.6467602, rounded. The magnitude
of a 13-bit vector reaches 5,793, so S saturates for vectors beyond 4,095.
Luma passes the CORDIC unchanged. The iterations run two to a stage, after one
fold stage, and the gain product takes two stages.

Lattice index
~~~~~~~~~~~~~

``WEIGHT_BITS`` (*W*, 5 to 8) sets the width of every interpolation fraction.
Luma and saturation map their full range onto 15 intervals, so their upper
corner is never past node 15. Hue maps onto 16 intervals and its upper corner
wraps::

   tl = Y*15     li = tl >> 12     fl = (tl >> (12-W)) mod 2^W
   ts = S*15     si = ts >> 12     fs = (ts >> (12-W)) mod 2^W
                 hi = H >> 8       fh = (H >> (8-W)) mod 2^W

The eight corners of a lookup are the nodes (li + dl, (hi + dh) mod 16,
si + ds) for dl, dh and ds of 0 and 1.

Lattice layout
~~~~~~~~~~~~~~

Each node holds three fields in 32 bits: alpha in bits 11 to 0, spill in bits
21 to 12 and shadow in bits 31 to 22. Node (l, h, s) lives in bank
``{l[0], h[0], s[0]}`` (bank number 4*l[0] + 2*h[0] + s[0]), at word
``{l[3:1], h[3:1], s[3:2]}`` (8 bits), in the high half of the 64-bit word when
``s[1]`` is 1. The eight corners of a lookup always fall in eight different
banks, and each bank's word address is built from the coordinate halves of the
corner that falls in it. The host addresses a word by an 11-bit index
``{bank, word}``, and one word holds the two nodes that differ only in s[1].

The lattice has no reset value. The host loads all 2,048 words before it first
enables the keyer.

Interpolation
~~~~~~~~~~~~~

One blend of field values a and b (unsigned) with a fraction f of W bits is::

   blend(a, b, f) = a + (((b - a)*f + 2^(W-1)) >> W)

Its result lies between a and b, so it keeps the field's width. For each of
the three fields, with ``c[dl][dh][ds]`` the corner values::

   p[dl][dh] = blend(c[dl][dh][0], c[dl][dh][1], fs)     four blends along saturation
   q[dl]     = blend(p[dl][0], p[dl][1], fh)             two along hue
   r         = blend(q[0], q[1], fl)                     one along luma

This gives the lattice alpha ``LA`` (12 bits), the spill ``SP`` (10 bits) and
the shadow ``SH`` (10 bits), 21 blends in all.

Cluster distance
~~~~~~~~~~~~~~~~

The distance is taken from the backing centroid (``CY``, ``CH``, ``CS``, 12
bits each) with one 8-bit weight per axis (``WY``, ``WH``, ``WS``, 16 is
1.0)::

   dY = |Y - CY|
   e  = (H - CH) mod 4096
   dH = e if e <= 2048 else 4096 - e
   dS = |S - CS|
   d  = (WY*dY + WH*dH + WS*dS) >> 4                    18 bits

The soft alpha ``SA`` maps d between the inner and outer boundaries ``INNER``
and ``OUTER`` (18 bits each) with the host's slope ``GAIN`` (16 bits, 4096 is
one alpha step for each distance step)::

   SA = 0                                               if d <= INNER
   SA = 4095                                            if d >= OUTER
   SA = min(4095, ((d - INNER)*GAIN + 2048) >> 12)      otherwise

Pixels near the backing therefore get a low soft alpha. The rules are taken
in order, so with ``INNER`` >= ``OUTER`` every d <= ``INNER`` gives 0.

Combine and spill
~~~~~~~~~~~~~~~~~

Code 4095 is 1.0 in both alphas, so the product divides by 4095 with
rounding::

   t     = LA*SA + 2048
   ALPHA = (t + (t >> 12)) >> 12

This gives 4095 for 4095 x 4095 and 0 when either alpha is 0. The spill scales
the backing color (``BR``, ``BG``, ``BB``, 12 bits each) by SP/1023, computed
as below, and the result is taken from each foreground channel F of the
delayed pixel::

   u     = SP*B + 512
   K     = (u + (u >> 10)) >> 10
   F'    = max(0, F - K)

K is never above round(SP*B/1023) and is one step under it in 1,956 of the
4,194,304 pairs of SP and B. Full spill with a full backing channel gives
K = 4095. The key leaves as ``key_alpha`` = ALPHA, ``key_fg`` = {R', G', B'}
and ``key_shadow`` = SH, with ``key_valid``, ``key_sof`` and ``key_eol`` of
the same pixel.

Reference model
~~~~~~~~~~~~~~~

The package ``cvk_model_pkg`` in model/ implements every formula above,
bit for bit. The testbench calls it directly.

Lattice memories and the read cycle
-----------------------------------

Each bank is one ``fakeram_256x64`` (16.72 x 42 um, every pin on the west edge
on M4) inside the wrapper ``cvk_sram_256x64``, which is the only module that
names the macro. The macros have no write mask, so a write always replaces a
whole word. The derivative of release 1.7 holds each bank in two 32-bit
macros instead (section "Lattice in 32-bit macros, derivative bejar_cvk_m32
(release 1.7)").

The read takes one cycle: address register on the rising edge of the lattice
clock, macro on the falling edge, half-word select and read register on the
next rising edge. The macros are clocked by the inverted lattice clock for
this. The half period of 454.5 ps, less 45 ps of setup uncertainty between
opposite edges, is split as follows at SS.

.. list-table:: Read cycle budget at SS
   :header-rows: 1

   * - Half
     - Path
     - Planned
   * - first
     - address register, wire and fan-out to the macro's address pins, macro setup
     - 190 ps
   * - second
     - macro clock to output (218 ps plus the 10% derate of a typical-only
       view), half-word select, wire, read register setup
     - 350 ps

The same half period covers the macros' 50 ps hold time, so their 592 input
pins need no hold buffers. The macro figures come from the kit's abstract
typical-only view and are estimates.

Lattice writes are applied only where they cannot split a line: from the cycle
after a pixel with ``eol`` has entered the lookup stage until the next valid
pixel enters it, or at any time while the keyer is stopped. A write uses the
address register in a cycle in which no valid pixel enters it, so reads and
writes never meet on a bank. Valid gaps inside a line are not blanking.

Control and crossings
---------------------

Parameters are written in the hclk register file and committed. Each unit
keeps its own vclk copy of the parameters it uses (matrix: coefficients and
offsets; cluster: centroid, weights, boundaries and gain; output: backing
color; clock control: idle time). A commit tags the next start-of-frame pixel
accepted by the keyer, and each unit loads its copy from the held hclk words
when the tagged pixel reaches it, so the pixels of the previous frame still in
the pipeline keep the old set. While the keyer is stopped, or when the idle
time has run out with no pixel in the pipeline, every unit loads at once, with
the clock gates opened for the copy.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - enable, commit request, sample arm, hclk link reset request
     - hclk
     - vclk
     - two-flop synchronizer ``cvk_sync``
   * - commit acknowledge, sample done, vclk link reset request, link reset
       acknowledges
     - vclk
     - hclk
     - two-flop synchronizer ``cvk_sync``
   * - parameter words, sample rectangle
     - hclk
     - vclk
     - held while the synchronized request or arm enables the copy
   * - sample results
     - vclk
     - hclk
     - held from the end of the sample until the next arm reaches vclk; read
       only while ``SAMPLE_DONE`` is 1
   * - queue pointers
     - both
     - both
     - Gray code, two-flop synchronizer
   * - queue words
     - hclk
     - vclk
     - held behind the write pointer

Resets
~~~~~~

``hrst_n`` is released by the fabric on an hclk edge and resets every hclk
register synchronously, with no further stages. ``vrst_n`` is asserted
asynchronously at a three-flop synchronizer on the always-on branch and
released after three vclk edges. The synchronizer output then passes two
plain vclk flops, and only their output drives the synchronous resets and the
clock gate overrides. An assertion of ``vrst_n`` just before a vclk edge can
therefore never reach a write enable or a gate latch within the same cycle.
In ``test_mode`` the two plain flops and the synchronizer are bypassed from the
port, so scan capture controls the reset.

A reset of one domain clears both ends of every crossing by a link reset
handshake. Each domain has a request flop that is set while its own reset is
active, and that falls only after its own reset has ended and the other domain
has acknowledged it. The other domain acknowledges once it has cleared its
ends of the queue, the commit handshake and the sample handshake, and, for an
hclk reset, once any parameter load that has already started has reached the
last unit. Until the handshake completes in both directions, both domains hold
their crossing ends clear, and queue and parameter writes end with an AHB
ERROR. The handshake does not depend on the length of either reset, and it
waits for a stopped clock.

During an hclk reset the parameter words, and a commit request that the
vclk side has taken, are kept until the vclk side has acknowledged the link
reset. The register file then takes its reset values. A frame is therefore
never keyed with a mixed parameter set.

Clock structure and idle power
------------------------------

The vclk tree starts at the west-edge port. The always-on branch clocks the
reset synchronizer, the synchronizers into vclk, the clock control
(``cvk_clock_ctrl``) and the queue's read side. Three clock gates
(``cvk_clock_gate``, an ICG wrapper) sit within 20 um of the root.

.. list-table:: Gated branches
   :header-rows: 1

   * - Gate
     - Units
     - Open while
   * - conversion
     - ``cvk_pixel_in``, ``cvk_matrix``, ``cvk_cordic``, ``cvk_sampler``
     - keyer starting, running or draining; sample armed; parameter copy
   * - lattice
     - ``cvk_lattice_index``, ``cvk_lattice``, ``cvk_interp``, the macros
     - keyer starting, running or draining; queue entry pending
   * - output
     - ``cvk_cluster``, ``cvk_output``, ``cvk_fg_delay``
     - keyer starting, running or draining; parameter copy

Every gate stays open for 32 cycles after its last reason ends, with the
inputs behind it masked, so that every valid bit behind it is 0 when it
closes. Every gate is open while the vclk reset is active, so that the
synchronous resets behind it act, and while ``scan_en`` is 1. The gate
enables come from registers on the always-on branch, placed beside the gates,
so that the gating check closes within one period.

The lattice branch ends in an inverter ahead of the macros' clock pins. The
tree builder balances the macro sinks among themselves and the register sinks
among themselves.

A stopped keyer with hclk traffic keeps only the always-on branch, the clock
root and the hclk domain switching. The bound is 15% of the full-load
standard-cell power.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west third
     - pixel inputs, matrix, CORDIC, vclk root and its gates
   * - north and south edges, middle
     - four macros in a row against each edge, orientation N (R0), pins west, a 6 um pin
       channel west of each
   * - middle band between the rows
     - lattice index, half-word selects, interpolation, cluster distance
   * - east strip
     - combine, spill, output registers against the east pins
   * - south-west
     - AHB, scan and test pins

The AHB slave, register file, queue and sampler are not fenced in the
south-west. Their parameter words fan out to every unit, and a fence there
doubled the global-routing congestion, so the placer puts them near the middle
of the die.

Banks with ``l[0] = 0`` stand in the north row and banks with ``l[0] = 1`` in
the south row, so only the luma level of the interpolation crosses between the
rows. Within a row, banks that differ only in ``s[0]`` are neighbours.

Pixels enter on the west edge, keys leave on the east edge, and AHB, scan,
``hclk``, ``hrst_n``, ``test_mode`` and ``scan_en`` are on the south edge.
The outline is a rectangle of 1.25:1, width over height, sized for 53%
starting utilization.

The power grid has M1 and M2 rails, M5 and M6 straps, pairs of M7 straps
that join M6 to M8, and an M8 and M9 mesh whose M9 straps are the block's
supply pins. Without the M7 straps the stacked vias from M6 to M8 left short
M7 pieces that broke the M7 width and V6 spacing rules. Signals use M2 to M7. Each macro
is taken as 3 mW, and its M4 rails are joined by M5 straps.

Sequential cells and clock buffers are LVT. SLVT is used only on critical
logic paths, and stays within 32% of the cells. Synthesis and repair keep the
kit platform's exclusion of sub-unit-drive cells.

Main sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

The planned size is about 30,000 placed cells. The first estimate of 50,000
was corrected by the first synthesis, which gave 26,870 cells and 29,558 after
placement (run r01), and nothing was added to reach the estimate. The limits
allow twice the planned size.

The outline follows from the first synthesis at ``WEIGHT_BITS`` 8: 3,861 um2 of
standard cells and 5,618 um2 of macros, at 53% utilization, give a core of
17,885 um2, or 149.5 x 119.6 um at 1.25:1. The core is rounded to whole sites
and rows, 149.526 x 119.610 um (2,769 sites by 443 rows), and the die adds a
margin of 20 sites and 4 rows (1.08 um) on each side, 151.686 x 121.770 um or
18,471 um2. The outline was frozen at RTL freeze, so the floorplan stage takes
these numbers as they stand. The outline check still computes the aspect ratio
and the starting utilization, and fails when either drifts from 1.25:1 or 53%.

Each row of macros is 4 x 16.72 um wide with a 6 um pin channel west of each
macro, 90.9 um in all, from x = 30.4 um to 121.3 um. The two rows take 84 um of the core's height and leave a middle band
of 35.6 um for the lookup and interpolation. The west region is about 30 um
wide and the east strip about 29 um.

.. list-table:: Budgets at SS
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - register to register, vclk
     - about 730 ps of logic
     - 909 ps less 27 ps of uncertainty, about 40 ps of setup, 70 ps of clock
       to output and the 5% late derate
   * - pixel input to input register
     - 544 ps
     - 909 ps less the 365 ps input delay, against the mean clock arrival
   * - output register to key output
     - 499 ps
     - 909 ps less the 410 ps output delay
   * - AHB input to register, register to AHB output
     - 1,250 ps
     - 2,500 ps less the 1,250 ps port delay
   * - each half of the lattice read
     - 409.5 ps
     - half of 909 ps less 45 ps of setup uncertainty between opposite edges

The block is one flat level, so its own timing is its flat timing, and no
budget is shared out between levels.

Scan
----

Eight chains are stitched by location after global placement. Chains 0 to 6
hold the vclk registers and chain 7 the hclk registers. The seven vclk chains
are balanced within 10% of each other (564 or 565 flip-flops each), but chain 7
holds all 1,117 hclk flip-flops, about twice as many, so it sets the shift
time: 1,117 shift cycles at the 10 ns shift period, 11.17 us a load. The
number of chains, their clock domains, their lengths and their port mapping
are the same in every level through release 1.5; the order within a chain
follows each level's placement.
The three reset synchronizer flops stay out of the chains. ASAP7's scan flop
has only an inverted output, so a chain inverts at each stage. The revision
C0 of release 1.6 has its own chain table, which replaces the 10% balance and
the fixed domains and port mapping for C0 and for the derivative of release
1.7, which keeps it (section "Scan and hold recovery, revision C0 (release
1.6)"). Each level's table is a file of the flow (``flow/chains.tcl`` for the
levels through release 1.5, ``flow/chains_c0.tcl`` for the other two), which
the layout check and the scan shift check read.

Compact derivative (release 1.1)
--------------------------------

The chip carries sixteen keyers, so the keyer's area counts sixteen times.
Release 1.1 adds a compact derivative, the level ``bejar_cvk_compact`` with
the configuration ``signoff/bejar_cvk_compact.toml`` and locked limits of its
own (``signoff/bejar_cvk_compact.limits.toml``). It has the RTL
(``WEIGHT_BITS`` 8), constraints, modes, ports, pin edges and layers, scan
chains, latency and every limit of ``bejar_cvk``; only the outline is its own
requirement, given by its locked limits, and the 53% starting utilization and
the N orientation of every macro are replaced for this level alone. The
layout check and the outline check read the targets of the level that they
judge (``flow/targets.tcl``, ``flow/targets_compact.tcl``). The outline of 53% and 18,471 um2 still holds for ``bejar_cvk``
and ``bejar_cvk_eco``, which stay as released and rebuild unchanged.

The derivative is built with the updated kit from synthesis on (see the kit
update reference): its Liberty without the banned cells, so that synthesis and
repair can't choose one, and its extraction rules and RC at the new
capacitance. The three corners keep their names and roles (SS slow,
TT typical, FF fast), and the configuration adds the updated libraries and
rules to each, as the ECO's does. Every layout stage, placement included,
estimates and extracts wires with the updated kit's RC.
The platform's exclusion of sub-unit-drive cells stays.

Outline
~~~~~~~

The requirement is a rectangle of 1.25:1 with a die of at most 15,120 um2. It
is derived from 65% starting utilization of the first synthesis: 3,861 um2 of
standard cells and 5,618 um2 of macros give a core of 14,583 um2, or 135.0 x
108.0 um at 1.25:1. The areas are the Liberty areas that the first synthesis
reported. The floorplan stage computes the outline from these two constants,
not from the netlist at hand, and rounds it to the nearest whole sites and
rows: the core is 135.000 x 108.000 um (2,500 sites by 400 rows, 14,580
um2), and with the same margin of 1.08 um on each side the die is 137.160 x
110.160 um, 15,109.5 um2, 18% less than the frozen die. The aspect of 1.25:1
is required. At 1.5:1 the band between the macro rows would be only 14.6 um,
and the die would lie at or just over the goal, depending on the rounding.

The derivative's own synthesis on the updated kit gives the same netlist as
the frozen one (26,878 cells, 26,870 of them standard cells, and 3,858.2 um2
of standard cells by their LEF sizes, against 3,861 um2 of Liberty area), since the frozen netlist holds no
banned cell and the remaining cells' Liberty is unchanged. At the fixed
outline that is a starting utilization of 65.0%. The figure is reported, not
adjusted.

Floorplan
~~~~~~~~~

At 1.25:1 the two macro rows take 84 um of the 108 um core height, which
leaves a middle band of 24.0 um (35.6 um in the frozen floorplan), and the
west and east regions share 48 um of width (59 um). The floorplan is designed
anew from the data flow, in ``flow/compact_floorplan.tcl``, which finds the
banks, tracks and pins by query:

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west, 24.1 um wide
     - pixel inputs, matrix, CORDIC, vclk root and its gates; the fabric and
       test pins on the south edge west of the macro rows
   * - north and south edges, middle
     - four macros in a row against each edge, banks 0-3 north and 4-7
       south; the ``s[0]`` pairs (0, 1), (2, 3), (4, 5) and (6, 7) face each
       other across one shared pin channel of 10 um, and the two pairs of a
       row stand back to back
   * - middle band between the rows, 24.0 um
     - lattice index, half-word selects, interpolation, cluster distance,
       placed by the timing-driven placer
   * - east, 24.0 um wide
     - combine, spill, output registers against the east pins

Each macro's read data pins are the lower 18 um of its pin edge in the
macro's own view. The north row stands as N (pins west) and FN (pins east),
the south row flipped as FS (pins west) and S (pins east), so that every
macro's read data pins sit next to the band and the read buses leave the
channels straight into it. A macro's y is set so that its pins lie on the M4
tracks in its orientation. Soft placement blockages keep the shared channels
for the macro pins' wires and for repair buffers. The half-word selects are
placed by the placer, in the band.

The choice came from trials judged at placement and global route (run
r15): every macro facing west with a channel of its own, as in the frozen
floorplan, left 22 um on each side and missed vclk by 3.4 ps at placement;
shared channels of 6 and 8 um left the band crowded (a quarter and a fifth of
its routing cells at 80% or more); 10 um gave no overflow, the band at 8.7%
of its cells at 80% or more, and placed vclk slack of +5 to +16 ps; 12 um
gave no further relief. A density limit at the channels' mouths made
legalization fail.

Margins
~~~~~~~

Hold at FF is aimed at 10 ps or more, as in the ECO, for flat timing at the
top, so the derivative's repair keeps a hold margin of 15 ps in the flow's
own extraction (10 ps in the frozen flow, which gave 7.3 ps at sign-off).
Setup keeps the frozen budgets at the new capacitance. The grid is the frozen
one. The frozen layout's static drop was 1.32%; with the standard-cell
current about 1.4 to 1.6 times denser outside the macros, a drop under 2.1%
was expected against the limit of 3%.

Hand-off names
~~~~~~~~~~~~~~

The locked testbench instantiates ``bejar_cvk``, so sign-off judges the
derivative under that module name. Its hand-off views (GDS top cell, LEF
macro, Liberty cell, netlist module, SPEF and SDC design) carry the name
``bejar_cvk_compact``, so that a chip library can hold both releases without
two different cells of one name. The own check renamed-gds shows that the
renamed GDS holds the signed-off layout, and the own check handoff-timing
times the renamed views.


Fast speed grade (release 1.2)
------------------------------

A 4K UHD source at 120 frames a second with the standard raster of 4400 x
2250 samples needs 1.188 Gpixel/s, which the 1.1 GHz grade carries only with
reduced blanking. Release 1.2 adds a fast speed grade, the level
``bejar_cvk_fast`` with the configuration ``signoff/bejar_cvk_fast.toml`` and
locked limits of its own (``signoff/bejar_cvk_fast.limits.toml``). It is the
same keyer. The frozen, ECO and compact levels stay as released and rebuild
with the final DEFs of releases 1.0 and 1.1.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Fast grade
     - ``bejar_cvk``
   * - vclk in ``func``
     - 0.841 ns (1.189 GHz, 1.188 GHz rounded down to whole picoseconds)
     - 0.909 ns
   * - pixel inputs, ``-max``
     - 365 ps
     - 365 ps
   * - key outputs, ``-max``
     - 410 ps
     - 410 ps
   * - AHB inputs and outputs, ``-max``
     - 1.25 ns
     - 1.25 ns
   * - ``hrst_n``, ``-max``
     - 1.25 ns
     - 1.0 ns (40% of the hclk period)
   * - outline
     - release 1.0's, 151.686 x 121.770 um, die at most 18,471 um2
     - the same
   * - kit
     - the updated kit from synthesis on
     - the installed kit (the ECO level: the updated kit)
   * - latency
     - exactly 28 vclk cycles
     - exactly 28 vclk cycles

Every other limit is that of ``bejar_cvk``: the uncertainties, the hclk and
shift periods, the SLVT share, the idle power ratio (taken at the new
clock), the IR drop, the layers, modes, ports and pin edges. The port budgets
are absolute delays and do not scale with the period, because the wires to
the input router and to the mixer do not get shorter. ``hrst_n`` takes the
AHB budget, since the fabric releases it from a register on an hclk edge like
the AHB inputs.

The latency stays 28, because the mixer's delay matching and the locked
testbench are built for it, and the locked testbench and reference model are
those of the released levels. The grade may move logic between stages, within
a unit and between neighbours, as long as each unit's function and the total
stay those of the model.

One SDC serves every level. The variable ``SPEED_GRADE`` (``standard`` by
default, ``fast`` in the grade's modes and flow) sets the vclk period, the
2% duty allowance between opposite edges (18 ps at 909 ps, 17 ps at 841 ps,
so 45 and 44 ps of setup uncertainty in all), the crossing bound of one vclk
period and the ``hrst_n`` budget. At ``standard`` the constraints are those of
the released levels.

Path budgets at 0.841 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The period shrinks by 68 ps. The updated kit's capacitance costs up to about
25 ps a path before repair (the ECO measured a mean of 2.7 ps and at most
19 ps), so a path with less than about 93 ps of slack at 909 ps on the
installed kit can fail at 841 ps. The released design's worst path had 28 ps.
The paths to fix are therefore taken from the released RTL placed and timed
at 0.841 ns with the updated kit (run r17: scan flops, clock gates, 5% OCV
and the SDC's uncertainty in, clocks ideal), not from the released timing.

.. list-table:: Budgets at SS, before on-chip variation
   :header-rows: 1

   * - Path
     - At 909 ps
     - At 841 ps
   * - register to register, vclk
     - 882 ps
     - 814 ps
   * - lattice address register to macro (half period less the duty
       allowance, 27 ps of uncertainty and the derated macro setup of 55 ps)
     - 354 ps
     - 322 ps
   * - macro to read register (half period less the duty allowance, 27 ps of
       uncertainty and the derated macro access of 240 ps)
     - 169 ps
     - 137 ps for the select, the wire and the register setup
   * - pixel port to input register (period less 365 ps)
     - 544 ps less uncertainty
     - 476 ps less uncertainty
   * - output register to key port (period less 410 ps)
     - 499 ps less uncertainty
     - 431 ps less uncertainty
   * - clock gate enable (period less the gate's setup and the gate's
       earlier clock arrival)
     - 882 ps less both
     - 814 ps less both
   * - ``hrst_n`` or an AHB input to an AHB output (2.5 ns less both
       budgets and 75 ps of uncertainty)
     - 175 ps for ``hrst_n``, -75 ps for an AHB input
     - -75 ps

The two lattice rows rest on the macro's typical-only view and are
estimates. The read register path is the tightest that no stage move can
relieve. The
read registers sit at the macros' pin channels, the half-word select is one
mux level, and a failing read path is mended by placement or by the macro
clock's own insertion delay, never by a second cycle. The clock gates sit
within 20 um of the vclk root with their enable registers beside them, so the
enables lose only the few picoseconds by which the gates are clocked ahead of
their registers.

The last row has no room for any gate, so at the grade no AHB output may
depend combinationally on ``hrst_n`` or on an AHB input. The released RTL has
one such path (``hrst_n`` through the link hold and the queue's free count to
the AHB response and ``STATUS.QUEUE_FREE``), which met its 175 ps at 1.0 ns.
The structural check ``make bus-cone`` proves the absence of such paths in
the grade's RTL, and fails on the released RTL.

RTL of the grade
~~~~~~~~~~~~~~~~

The grade's RTL is the released RTL with the units that it changes replaced.
Release 1.2 kept them as copies in ``rtl/fast/``; since release 1.3 they are
the copies that make writes from the one patch ``eco/hrst_path.patch``
(section "Reset path ECO (release 1.3)"). ``design_fast.json`` names them,
with the vclk period of 0.841 ns at which the bench runs. The released
levels' ``design.json`` names none of these copies, so their netlists cannot
change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Paths fixed (r17)
   * - ``cvk_lattice_queue``
     - the free count leaves the queue unmasked
     - ``hrst_n`` to ``ahb_hresp``, ``ahb_hreadyout`` and
       ``ahb_hrdata[11:8]`` (6 endpoints, worst -143.3 ps placed)
   * - ``cvk_ahb_regs``
     - the register file masks the count with the registered
       ``link_reset`` for the queue-full refusal and ``STATUS.QUEUE_FREE``
     - the same

``link_reset`` is 1 from the first hclk edge with ``hrst_n`` low, because
``h_req`` is set at that edge. The grade therefore differs from the released
levels only in the cycle in which ``hrst_n`` first falls, before any
register has seen it: a queue write whose data phase falls in that cycle is
answered OKAY and dropped, as every other write in that cycle is, instead of
ERROR, and ``STATUS.QUEUE_FREE`` reads the count instead of 0.

The placement judgement of the released RTL at 0.841 ns found no failing
vclk endpoint (worst +18.6 ps placed, in the interpolation's first stage after
the read registers). No stage was moved and no driver duplicated, since no
path showed a cause for either. The weights' fan-out to the 21 multipliers
was not among the nearest paths (27 ps and more). Synthesis at 841 ps spends
SLVT up to 26.8% of the standard cells, within the share of 32%.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The grade keeps the outline and floorplan of release 1.0 (``flow/floorplan.tcl``):
macros N in two rows, each with its own pin channel of 6 um on its west
side. The layout check and the outline check read the grade's own targets
(``flow/targets_fast.tcl``). The grade's own synthesis gives 3,919.9 um2 of
standard cells by LEF, so its starting utilization at the fixed outline is
53.3% (53.0% at release 1.0). The figure is reported, not adjusted.

Margins
~~~~~~~

Hold at FF is aimed at 10 ps or more, for flat timing at the top, so the
grade's repair keeps a hold margin of 15 ps in the flow's own extraction, as
the compact level's does. The grid is the frozen one. The vclk part of the
dynamic power rises by 909/841, or 8%, in both the idle and the full-load
case, while the hclk traffic of the idle case does not, and leakage rises
with the grade's extra SLVT cells, so the idle ratio is measured on the
routed grade (r19: 12.6%, against 13.1% at release 1.0). The frozen
layout's 1.32% drop was expected to rise to about 1.4%, against the limit
of 3% (r19: 1.40%).

Hand-off names
~~~~~~~~~~~~~~

Sign-off judges the grade as ``bejar_cvk``, the module that the locked
testbench instantiates. Its hand-off views carry the name
``bejar_cvk_fast``, as the compact derivative's carry its own, and the own
checks renamed-gds and handoff-timing judge them.

Reset path ECO (release 1.3)
----------------------------

The fabric releases ``hrst_n`` from a register on an hclk edge, as it drives
the AHB inputs, and expects every keyer on the chip to take it within the AHB
budget of 1.25 ns. The released levels give ``hrst_n`` 1.0 ns (40% of the
hclk period), and their RTL has one path from the port to the AHB outputs
through gates alone: the link hold follows ``hrst_n`` without a register and
masks the lattice queue's free count, which reaches ``ahb_hresp``,
``ahb_hreadyout`` and ``ahb_hrdata[11:8]`` (``STATUS.QUEUE_FREE``). With
1.25 ns of input delay, 1.25 ns of output delay and 75 ps of uncertainty at
the 2.5 ns period that path has 2500 - 1250 - 1250 - 75 = -75 ps before any
gate. Timed at 1.25 ns on the routed databases of the updated kit (run r18)
it misses by 170.3 ps on the ECO database and by 165.7 ps on the compact
derivative. No placement or sizing closes a path with a negative budget, so
release 1.3 changes the logic: it applies the fast grade's change to both
databases of the updated kit as a functional ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Start database
     - Configuration and locked limits
     - Hand-off cell name
   * - ``bejar_cvk_eco2``
     - the routed ECO database (``bejar_cvk_eco``, the kit update of
       release 1.0)
     - ``signoff/bejar_cvk_eco2.toml``, ``signoff/bejar_cvk_eco2.limits.toml``
     - ``bejar_cvk``
   * - ``bejar_cvk_compact_eco``
     - the routed compact database (``bejar_cvk_compact``, release 1.1)
     - ``signoff/bejar_cvk_compact_eco.toml``,
       ``signoff/bejar_cvk_compact_eco.limits.toml``
     - ``bejar_cvk_compact``

The limits of each revision are those of its start level, with ``hrst_n``
under the AHB entry of 1.25 ns in ``func``. Every other limit stays: vclk at
909 ps at SS with OCV, hold at FF, the updated capacitance, no banned
instance, the SLVT share, the idle power ratio, the IR drop, the layers, the
outline and the latency of 28 vclk cycles. The frozen database of the
installed kit is superseded by the kit update and is not revised. The frozen,
ECO and compact levels keep their RTL, constraints and scripts and rebuild
with final DEFs byte-identical to their releases; the fast grade and both
revisions take the handshake mends of release 1.8.

The change
~~~~~~~~~~

The change is the fast grade's (section "Fast speed grade (release 1.2)"):

.. list-table::
   :header-rows: 1

   * - Unit
     - Released
     - Patched
   * - ``cvk_lattice_queue``
     - the free count is forced to 0 while the link hold is 1
     - the free count leaves the queue unmasked
   * - ``cvk_ahb_regs``
     - the queue-full refusal and ``STATUS.QUEUE_FREE`` read the queue's
       masked count
     - both read the count masked with the registered ``link_reset``

``link_reset`` is formed from registers alone: the request register and the
request and acknowledge synchronizers. While ``hrst_n`` is high it equals the
link hold, so in a vclk reset alone the mask and the queue's own clear change
on the same hclk edge. ``h_req`` is set at the first hclk edge with
``hrst_n`` low, so ``link_reset`` is 1 from that edge, and the two variants
differ only in the hclk cycle in which ``hrst_n`` first falls. The interface
specification states the response in that cycle for every level (section
"Resets"). No register is added or removed, so the clock tree and the scan
chains do not change.

Source of the change
~~~~~~~~~~~~~~~~~~~~

The change is one patch, ``eco/hrst_path.patch``, against the released
``rtl/cvk_lattice_queue.sv`` and ``rtl/cvk_ahb_regs.sv``. make applies it to
a copy of those two files in ``build/rtl_patched/``. ``design_eco.json``
names the patched RTL at the standard grade, and ``design_fast.json`` names
the same files at 0.841 ns, so the fast grade and both revisions take their
RTL from the one patch. The fast grade's copies in ``rtl/fast/`` are removed:
synthesis of the patched files gives a netlist byte-identical to the one from
those copies, and the fast final DEF is checked against the sums of
release 1.2 (``make released-unchanged``). The released levels'
``design.json`` names none of the patched files.

The SDC gives ``hrst_n`` its budget from a setting of its own,
``HRST_BUDGET``: ``hclk`` (the default, 40% of the hclk period) or ``ahb``
(the AHB budget). The fast grade's and both revisions' configurations and
flows set it to ``ahb``, the released levels' configurations to ``hclk``.
``SPEED_GRADE`` keeps setting the vclk period, the duty allowance and the
crossing bound, and is ``standard`` for both revisions.

Budgets at 1.25 ns
~~~~~~~~~~~~~~~~~~

After the change ``hrst_n`` reaches only registers, and the AHB outputs
start only at registers.

.. list-table:: Budgets at SS, before on-chip variation
   :header-rows: 1

   * - Path
     - Budget
   * - ``hrst_n`` to an hclk register's data input (synchronous reset)
     - 2500 - 1250 - 75 = 1175 ps, less the register's setup; the capture
       clock's insertion delay adds to it
   * - hclk register to an AHB output
     - 2500 - 1250 - 75 = 1175 ps, less the launch clock's insertion delay
       and the clock-to-output delay
   * - ``hrst_n`` or an AHB input to an AHB output
     - -75 ps: no such path may remain; ``make bus-cone`` proves that the
       patched RTL has none

The fast grade, with the same RTL change on the updated kit, had +501.4 ps
on hclk after placement with ideal clocks (run r17). That is no figure of a
routed database, so the repair stage times the ``hrst_n`` paths of each
revision after global routing, and ``make feco-hrst`` times them on the
start and final databases at 1.25 ns.

Method
~~~~~~

Each revision is a scripted sequence of stages on the routed start
database, one database per stage, with the same scripts for both levels
(``flow/feco.mk``). A stage reruns when the content of its inputs changes.

1. **patch**: the patched RTL, as above.
2. **synth**: synthesis of the patched RTL on the updated kit at the
   standard grade, with ``HRST_BUDGET = ahb``. Its netlist is the
   revision's ``files.synth`` and the reference of the cone copy.
3. **cones**: both netlists are read with the kit's cell functions. Every
   register's and macro's data inputs and every output port are compared
   between the start database and the patched netlist by simulating both
   on the same random patterns (registers and macro outputs by instance
   name, inputs by port; 16,384 patterns in blocks of different bias, so
   that rare conditions occur). A point whose patterns differ is changed.
   Patterns only propose: every point that looks equal is proved equal by
   ABC's combinational equivalence check, and a point that the check finds
   different joins the changed ones; an undecided check fails the stage.
   The stage also fails unless the changed points are exactly those that
   ``eco/handshakes.points`` lists (the six AHB outputs, and since release
   1.8 the four points of the handshake mends; ``eco/hrst_path.points``,
   with the outputs alone, served release 1.3 and runs at commit dccc567). Each changed
   point's fan-in cone is copied from the patched netlist back to
   registers, macros and ports, and a net of the cone whose patterns equal
   those of a net of the start database is taken from the start database
   instead of copied, once proved equal. The changed points are then
   connected to the copied cones (an output port through its output
   buffer), and the gates of the start database that no longer drive
   anything are removed, repeatedly. The edited database is then proved
   equal to the patched netlist at every point (stage 2_verify).
4. **place** (with the edit, stage 2_edit): the new gates are put at the
   centre of the drivers of their inputs and the loads of their outputs.
   Fill is removed, every unchanged instance is locked, and detailed
   placement legalizes only the new gates in the free sites near them.
5. **repair and route** (stage 3_repair): the edited nets are routed
   globally and incrementally, slew and capacitance are repaired with a
   margin of 25%, setup where it fails, and each end short of the hold aim
   at FF gets one buffer: 15 ps for the ends whose fan-in the ECO changed,
   12.5 ps for the rest. Unchanged instances are locked again for
   legalization, the touched nets are routed in detail, and antennas are
   checked and repaired. The routed wires are then extracted: a start gate
   whose new load breaks a slew or capacitance limit gets a buffer beside
   it for the new gates' pins, each end still short of its hold aim gets a
   buffer, and the touched nets are routed again, for up to three rounds.
   Fill and the supply connections follow. The hold aim of 12.5 ps for
   unchanged ends is the 10 ps aimed at in sign-off plus the gap of up to
   1.3 ps by which the flow read the ECO database's ends above sign-off,
   and a margin; the kit ECO's 10 ps left 9.7 ps at sign-off, and a first
   ECO run at 11 ps 9.9 ps (run r21).
6. **final**: the routed database, DEF, netlist and SPEF with the kit
   ECO's final script, then the GDS.

The released layouts hold no spare cells, so a metal-only ECO would have no
gates to use. The new gates go into free sites and the base layers change.

Rules against the start database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision keeps, against its start database, the ports, the pin shapes
and their order, the outline and the clock tree ([frozen] in its
configuration). ``logic`` is not kept, since the function of the changed
points differs by intent; the equivalence with the patched RTL takes its
place. At least 95% of the instances (fill, decap and taps left out) keep
their master and location:

.. list-table::
   :header-rows: 1

   * - Revision
     - Counted against
     - Instances
     - At least unchanged
     - At most changed
   * - ``bejar_cvk_eco2``
     - the ECO database
     - 29,579
     - 28,101
     - 1,478
   * - ``bejar_cvk_eco2``
     - the frozen database
     - 29,566
     - 28,088
     - 1,478
   * - ``bejar_cvk_compact_eco``
     - the compact database
     - 30,781
     - 29,242
     - 1,539

The count against the frozen database adds the kit update's changes to this
ECO's (13 buffers added, none moved or resized). The cone of the change is
about the queue's four-bit free count, its comparison with 0 and the response
and read multiplexers that it feeds, some tens of gates, well within the
share.

Hold at FF is aimed at 10 ps for flat timing at the top. Equivalence
compares each revision's final netlist with the patched netlist and with the
patched RTL. The bench, coverage, mutants, the resets from random starts, the
scan shift and the unknowns after reset run on the patched RTL.

If a revision cannot be closed within these rules after three different,
well-founded attempts, each at a cause shown by its paths, its best slack
and limiting path are listed as pending and that revision is not signed off.

Hand-off
~~~~~~~~

Each revision replaces the views of its start level at integration, so its
views keep the start level's cell name (``bejar_cvk`` and
``bejar_cvk_compact``) and stand in a folder of their own. Their shift SDC
takes the mean vclk arrival at the registers with the clock gates' arcs
unconditioned, as the hand-off timing check times them. The integration
notes say, for each cell name, which revision takes ``hrst_n`` at 1.25 ns.

Idle power recovery (release 1.4)
---------------------------------

Most shows enable only a few of the chip's sixteen keyers, so the power of a
disabled keyer with a live control port counts about twelve times on the
chip. The compact revision ``bejar_cvk_compact_eco`` draws 1.854 mW of
standard cells at TT when disabled, against 14.535 mW at full load (12.8%).
Run r23 broke that figure down on its routed database. The registers take
1.031 mW, the clock tree 0.606 mW and combinational logic 0.217 mW, each
with its leakage (0.094 mW in all). The hclk domain takes 0.836 mW of it,
and 0.826 mW at full load, since hclk runs whether or not the keyer does.
Of that, 0.566 mW is in its 1,117 registers and 0.250 mW in its clock tree.
Almost all of these registers hold queue entries, staged parameters and
staging words that change only when the host writes them. The released
design gates nothing on hclk. Each of these registers is loaded through a
multiplexer in front of the flop and clocked on every hclk edge, and the
only clock gates are the three on vclk.

Release 1.4 adds a low-power derivative that gates the host-written hclk
registers by group.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration and locked limits
     - Hand-off cell name
   * - ``bejar_cvk_lp``
     - ``signoff/bejar_cvk_lp.toml``, ``signoff/bejar_cvk_lp.limits.toml``
     - ``bejar_cvk_lp``

In every other respect the derivative is the compact revision's design. It
takes the patched RTL of release 1.3 (so ``hrst_n`` has 1.25 ns), is
implemented with the updated kit from synthesis on, and keeps the compact
outline of 137.160 x 110.160 um and its floorplan
(``flow/compact_floorplan.tcl``, ``flow/targets_compact.tcl``), vclk at
909 ps and every limit of ``bejar_cvk_compact_eco``, which its locked limits
file repeats line for line. Hold at FF is aimed at 10 ps. Repair keeps the
compact level's margin of 15 ps, and a hold ECO stage on the detailed routes
(``flow/hold_eco.tcl``) buffers the ends still under 12.5 ps at FF on
extracted wires. The function does not change, so the testbench and the reference
model stay locked, and the idle and full-load windows of the power bench are
the released ones.

Gated registers
~~~~~~~~~~~~~~~

The derivative has 36 clock gates on hclk, each an instance of the existing
wrapper ``cvk_clock_gate`` (``ICGx2_ASAP7_75t_L``). A gate's enable is
the load enable that its registers had in the patched RTL, with their
synchronous reset term. The enables below are those of the patch.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers behind one gate
     - Flops
     - Gates
     - Gate enable
   * - queue entries (``cvk_lattice_queue``)
     - entry i, for i from 0 to 7
     - 600 (8 x 75)
     - 8
     - ``push & (write_count[2:0] == i)``
   * - staged parameters (matrix, offsets, centroid, weights, boundaries,
       gain, backing color, idle time)
     - the register at address a, from ``M00`` to ``IDLE_CYCLES``
     - 336
     - 23
     - ``link_release | (write_param & (data_word == a))``
   * - sampler rectangle
     - ``SAMPLE_X`` word
     - 24
     - 1
     - ``!hrst_n | (write_ok & data_rect & (data_word == SAMPLE_X))``
   * - sampler rectangle
     - ``SAMPLE_Y`` word
     - 24
     - 1
     - ``!hrst_n | (write_ok & data_rect & (data_word != SAMPLE_X))``
   * - lattice staging
     - ``LAT_INDEX``
     - 11
     - 1
     - ``!hrst_n | queue_push | (write_ok & (data_word == LAT_INDEX))``
   * - lattice staging
     - ``LAT_DATA_LO``
     - 32
     - 1
     - ``!hrst_n | (!queue_push & write_ok & (data_word == LAT_DATA_LO))``
   * - lattice staging
     - ``LAT_DATA_HI``
     - 32
     - 1
     - ``!hrst_n | queue_push``
   * - all gated registers
     -
     - 1,059
     - 36
     -

``write_ok`` marks the data phase of a write that is not refused. It is
formed from ``hrst_n``, the data phase valid, the registered write and the
conditions that turn a write into an ERROR (a full queue, a pending commit, a
domain in reset, a bad size or address, a read-only register).
``write_param`` and ``queue_push`` are ``write_ok`` with the registered
decode of a parameter address and of ``LAT_DATA_HI``, and ``push`` in the
queue is ``queue_push``. Each enable is
thus formed from registers, with the registers' own synchronous reset term
ORed in. That term is ``!hrst_n`` for the rectangle and the staging words,
and for the parameters the delayed reset ``link_release`` of the released
design, which keeps the staged set until the vclk side has acknowledged the
link reset. The queue entries have no reset.

A gated register therefore loads on the same edges, with the same value, as
its multiplexer loaded it before. The vclk side's copy of the staged set,
the queue's Gray pointers and the synchronizers see the same values on the
same edges, and no crossing is added or changed. The port ``ahb_hwrite`` is
never part of an enable, because in a data phase it belongs to the next
transfer. With it, a lattice push followed by a STATUS read would close the
entry's gate while the ungated write pointer advances, and the vclk side
would apply a stale entry.

Each gate's test enable is ``scan_en``, so every register shifts in
``shift``. The chains keep their count, clock domains, lengths and port
mapping, with all 1,117 hclk flops in chain 7. This holds for the
derivative, B0 and B1; the revision C0 has its own chain table (section
"Scan and hold recovery, revision C0 (release 1.6)"). Synthesis inserts no gates of
its own, since it may not use the library's clock gate cells and keeps the
instantiated ones. Its record must count 39 clock gates, the three vclk root
gates and the 36 new ones.

Ungated registers
~~~~~~~~~~~~~~~~~

The other 58 hclk flops stay on ungated leaves, as do the AHB response
registers and everything on vclk.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Reason
   * - AHB data phase (``data_phase``, ``error_second``, ``data_write``,
       ``data_word`` and the address decodes)
     - 20
     - loaded on every address phase, from enables that take the AHB inputs
   * - control and status (``enable``, ``commit_req``, the sticky errors,
       the sampler's arm and done flags)
     - 7
     - single flags, whose gate would draw about as much as they do
   * - link reset handshake (``h_req``, ``h_vack``, ``v_req_seen``)
     - 3
     - ``h_vack`` and ``v_req_seen`` load on every edge, and ``h_req`` forms
       the parameter gates' reset term
   * - queue write pointer (``write_count``, ``write_gray``)
     - 8
     - the launch side of the queue's Gray crossing, left as it is so that
       no crossing changes
   * - synchronizers (six in the register file, the queue's read pointer)
     - 20
     - sample on every edge

In r23 these 58 flops take 0.030 mW in the idle window, which bounds what
gating them could save. A closed gate draws about as much as the clocking of
one flop (see below).

Port registers and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most gated registers are port registers, as the address phase registers
are. They capture ``ahb_hwdata`` in their data phase and take ``hrst_n``
through their reset term, and those that are read back launch
``ahb_hrdata``. Bit 0 of ``ahb_hwdata`` reaches registers behind each of the
36 gates. The exception is 344 bits of the queue entries (bits 0 to 31 and
64 to 74 of each entry), which load from the staging registers alone. In
the compact revision their load enable took ``hrst_n``, which made them
port registers. Behind a gate that enable ends at the gate's enable pin, so
they are not, and the derivative has 770 hclk port registers against the
compact revision's 1,114.

The hclk tree is built through the gates. The gated branches are balanced
against the ungated leaves at SS and at FF, so that the skew at the port
registers stays within a few picoseconds, as in the compact revision. The
mean arrival cannot stay as it was, since every gated branch holds a gate
that the compact revision's leaves lack, and the ungated leaves are
balanced to the gated branches. The port budgets count from the mean
arrival, and the views carry the new latency. A
gate's delay does not track a clock buffer's from SS to FF, so a balance at
one corner alone would spread at the other. ``flow/global_place.tcl``
places each gate at the centre of the flops that it clocks, and the clock
tree stage keeps it at its size, since a larger gate would draw more on
every hclk edge while the buffers behind it switch only when it opens. The
clock tree stage fails a gate that lies more than 15 um from that centre and
reports the clock arrival of the gated and the ungated registers apart.

.. list-table:: Budgets of the gated registers at SS, before on-chip variation
   :header-rows: 1

   * - Path
     - Budget
   * - ``hrst_n`` to a gate's enable
     - 2500 - 1250 - 75 = 1175 ps, less the gate's setup (about 35 to
       110 ps in the SS library) and the time by which the gate's clock
       arrives ahead of its registers', about 1.0 ns
   * - data phase register to a gate's enable
     - 2500 - 75 = 2425 ps, less the same two
   * - ``ahb_hwdata`` or ``hrst_n`` to a gated register's data input
     - 1175 ps less the register's setup, plus the capture clock's
       insertion delay

Every enable takes ``hrst_n``, through ``!hrst_n``, ``link_release`` or
``write_ok``. The gating check times the enables at sign-off, and the port
budget and port skew checks in ``func`` at SS and FF judge the port
registers.

Expected saving
~~~~~~~~~~~~~~~

The saving is derived from the figures of r23 at TT, in the idle window of
2,957 ns (1,183 hclk edges), in which the host pushes 96 lattice words and
writes no parameter or rectangle word.

.. list-table:: Idle standard-cell power at TT
   :header-rows: 1

   * - Part
     - mW
     - Basis
   * - compact revision, keyer disabled
     - 1.854
     - r23
   * - clocking of the gated registers
     - -0.526
     - 0.535 of the four groups, less their leakage (0.003) and the edges on
       which their gates open (0.006)
   * - hclk clock tree
     - -0.125 to -0.170
     - of 0.250, the root, the upper levels and the leaves of 94 sinks stay
       (0.080 to 0.125)
   * - the 36 gates
     - +0.010
     - 0.005 closed, the rest for their openings
   * - derivative, keyer disabled
     - 1.17 to 1.21
     - 35 to 37% below the compact revision

Registers
   The four gated groups take 0.535 mW of the 0.566 mW of hclk registers
   (queue entries 0.299, staged parameters 0.172, sampler rectangle 0.025,
   lattice staging 0.039), almost all of it internal power at the clock pins.
   Behind a closed gate a flop keeps only its leakage, 0.003 mW for all four
   groups. Each queue entry's gate opens on 12 of the 1,183 edges (1%) and
   each staging word's gate on about 100 (8%), which keeps 0.003 mW of the
   queue entries' clocking and 0.003 mW of the staging words'.

Clock tree
   r23's instance figures put 0.214 mW of the hclk tree in its 24 leaf
   buffers, 0.146 mW of it in switching the 1,117 clock pins and their wires
   (0.131 uW a pin), and 0.036 mW in the root and the five buffers above the
   leaves. After gating, the part that runs on every edge keeps the upper
   levels and drives 58 flops and 36 gate clock pins of 2.27 fF each (0.49 fF
   at a flop), about 0.025 mW of leaf switching, so at least 0.061 mW
   stays. Its leaf buffers and the buffers that balancing adds are not known
   before the tree is built, so a third to a half of the 0.250 mW is taken
   to stay.

Gates
   A closed gate draws 0.414 uW at vclk in r23 (the conversion and output
   gates, closed through the window), 0.38 fJ an edge, which is 0.15 uW at
   hclk and 0.005 mW for 36 gates. Their openings and the branches behind
   them add a few microwatts, so 0.010 mW is allowed.

The estimate rests mainly on the register part, which r23 measured and which
the gates remove almost whole. The tree part is the uncertain one. If the
rebuilt tree saved nothing the idle figure would be 1.854 - 0.526 + 0.010 =
1.34 mW, still within the target. The multiplexers that the gates replace
are part of the 0.021 mW of hclk logic and are left out.

hclk draws about as much at full load as at idle (0.826 and 0.836 mW), and
the vclk side does not change, so full load falls by about the same amount,
to 13.85 to 13.89 mW, and the ratio comes to 8.4 to 8.7%. At 1.39 mW idle
and a full load that fell by the same 0.464 mW, to 14.071 mW, the ratio is
9.9%. The 10% limit therefore follows from the 1.39 mW limit unless full
load falls by more than idle power does.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Compact revision (r23)
   * - idle standard-cell power
     - at most 1.39 mW (25% below the compact revision)
     - 1.854 mW
   * - idle over full load
     - at most 10%
     - 12.8%
   * - full-load standard-cell power
     - at most 14.535 mW
     - 14.535 mW

The figures are taken on the routed derivative at TT with extracted
parasitics, in the locked bench's idle and full-load windows.
``make own-idle-power BUILD=build/bejar_cvk_lp`` measures them and fails
above any of the three (the level's ``IDLE_MAX_MW``, ``IDLE_MAX_PCT`` and
``WORKLOAD_MAX_MW``). The measured figures stand in the derivative's run
record. If the idle target is missed after three different, well-founded
attempts, the best figure and what it is made of are listed, and the rest of
the release goes on.

RTL and equivalence
~~~~~~~~~~~~~~~~~~~

The change is a second patch, ``eco/hclk_gating.patch``, which make applies
after ``eco/hrst_path.patch`` to a copy of the patched ``cvk_ahb_regs`` and
``cvk_lattice_queue`` and of the top in ``build/rtl_lp/``.
``design_lp.json`` names these copies. ``make lp-patch-applies`` checks that
the patch applies exactly to a clean copy, and ``make lp-patch-applies-bad``
that it is refused on the released units. Which levels rebuild with final
DEFs byte-identical to their releases is given in section "Handshake mends
(release 1.8)".

Equivalence compares each netlist of the derivative with the derivative's
RTL. ``make gating-proof`` proves the derivative's RTL equal to the patched
RTL register by register, with ``scan_en`` held at 0 and each clock gate
taken as the load enable of its flops, and compares the units that neither
patch touches at their pins. ``make gating-proof-bad`` plants an enable that
takes ``hwrite`` (the ``LAT_DATA_HI`` gate's) and must see the proof fail.
The directed benches of release 1.3 (``make reset-cycle``,
``crossing-clear`` and ``queue-wrap-reset``) run on the derivative's RTL as
well as on the released and the patched RTL, and ``reset-cycle`` expects the
patched response from it.

Hand-off
~~~~~~~~

Sign-off judges the derivative as ``bejar_cvk``, the module that the locked
testbench instantiates. Its hand-off views (GDS top cell, LEF macro, Liberty
cell, netlist module, SPEF and SDC design) carry the name ``bejar_cvk_lp``,
so that a chip library can hold it beside ``bejar_cvk_compact``. The own
checks renamed-gds and handoff-timing judge them.

Metal-only revision (release 1.5)
---------------------------------

A keyer that is built sixteen times on the chip must be mendable after its
base layers are made, by a change of wiring alone. None of the seven
released levels can be, since every cell in them is used and a functional
change needs new cells. Release 1.5 adds two levels of the low-power
derivative.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration and locked limits
     - Hand-off cell name
   * - ``bejar_cvk_lp_b0``, base B0
     - ``signoff/bejar_cvk_lp_b0.toml``, ``signoff/bejar_cvk_lp_b0.limits.toml``
     - ``bejar_cvk_lp``
   * - ``bejar_cvk_lp_b1``, revision B1
     - ``signoff/bejar_cvk_lp_b1.toml``, ``signoff/bejar_cvk_lp_b1.limits.toml``
     - ``bejar_cvk_lp``

B0 is the derivative laid out again with spare cells. It takes the
derivative's synthesized netlist unchanged (both patches), the updated kit,
the compact outline and floorplan, vclk at 909 ps, the repair margin of
15 ps and the hold ECO stage, and every target of ``bejar_cvk_lp``. B1 is a
metal-only revision of B0 that makes one functional change with the spares
and changes no cell, place or base layer. Its locked limits add a
``[frozen]`` table that keeps the ports, base layers, clock tree, pins, pin
order and outline of B0 and the wires and vias of V4 to M9, and its
configuration names B0's final layout as the start.

Spare cells
~~~~~~~~~~~

The spares are placed in groups after global placement
(``flow/spares.tcl``, sourced by ``flow/global_place_spares.tcl`` in the
global placement stage). The group centres follow the placed-cell density,
not the area, so that the output strip, the band between the macro rows and
the AHB corner each get groups in proportion to their logic
(``scripts/spare_groups.py``). The globally placed cells are cut into 50
runs of equal cell area along a serpentine of 10 um bands. Each group
starts at its run's centre, and Lloyd's iterations, weighted by cell area,
move it to the centre of the cells nearest it. Where a cell lies more than
15 um from every group, a group is added at the furthest cell and the
iterations run again. On B0 this ends at 57 groups, with every cell within
14.6 um of a group centre.

The macros leave 8,962 um2 of the core to standard cells, which the
derivative's 29,600 placed cells fill to half (4,509 um2). 57 groups give
one group to about 157 um2 of that area, a pitch of about 12.5 um. A group
with its tie cell takes 1.2 um2, and all groups 70 um2, 1.5% of the
derivative's cell area.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every spare input of the group low
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inversions, and an AND or OR from a NAND or NOR
   * - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - a new load on a net that is already loaded
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
     - two-input functions, with an inverter any of the others
   * - ``AND2x2_ASAP7_75t_L``
     - 2
     - qualifying a signal, the commonest small change
   * - ``OR2x2_ASAP7_75t_L``
     - 1
     - 
   * - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - a multiplexer leg or a gated term in one cell
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - a register stage

B0 therefore holds 684 spares and 57 tie cells, 2.3% of the derivative's
placed cells. The spares are LVT, as the flops are. Outputs are left open.
The combinational spares, the tie cells and the tie nets are set
``dont_touch``, so that repair neither sizes them nor buffers the ties. The
spare flip-flops are left free, because the tree builder stops on a
protected flip-flop. Each one's data is tied low, and its clock pin is
connected to the leaf of the nearest register's clock. That is one of the
three gated vclk branches or, where the nearest register takes hclk, the
ungated hclk net, never an hclk gate's branch. The tree builder then
balances it as a sink, and a later revision can use it without a new clock
tap. The stitch takes scan flops only, so no spare is on a chain. The chains
keep their count, domains and port mapping.

A spare draws leakage only, and a spare flip-flop also the clocking of one
flop while its branch runs. For 684 spares that is a few microwatts at TT,
within the derivative's idle margin of 0.21 mW.

``make spare-report BUILD=...`` lists every spare with its group, master,
place and state, and the standard cells' distance to the nearest group. The
base's table is committed in runs/ ahead of the change below, which uses
only the spares that it lists as free.

The base is judged at placement against the derivative (r24): no
global-route overflow, congestion in the band no worse than the
derivative's 22.3% of map cells at 80% or more, and the placed timing.

The change
~~~~~~~~~~

A mixer that takes the key without qualifying it by ``key_valid`` needs the
key's control fields at 0 between keys. In B1, ``key_alpha``,
``key_shadow``, ``key_sof`` and ``key_eol`` are ANDed with ``key_valid``
after their registers (interface specification, section "Pixels and
keys"). ``key_fg`` is left as it is, since the mixer scales it by alpha.
The change needs no register and no reset, and puts one gate between the
key registers and the east-edge pins. The 24 gates load ``key_valid``,
which a spare buffer beside its driver takes, so that the port keeps its
own load.

The change is a third patch, ``eco/key_fields.patch``, which make applies
after the other two to a copy of the derivative's top in
``build/rtl_lp_b1/``. ``design_lp_b1.json`` names that copy, and its bench
entries add ``+cleared_fields``, which turns on the bench's check of the
cleared fields. ``make b1-patch-applies`` checks that the patch applies
exactly, and ``make b1-patch-applies-bad`` that it is refused on the top
without the clock gate patch. The derivative's RTL and netlists do not
change, and the reference model stays as it is.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO is a set of stages on B0's routed database (``flow/metal_eco.mk``).
Synthesis of the revision's RTL serves equivalence only.

1. ``flow/metal_map.tcl`` finds the free spares by query, a spare being
   free while each of its inputs is on its group's tie net. For each field
   bit it takes the nearest free AND2, or the nearest NAND2 and inverter of
   one group where that pair is more than 3 um nearer. The gate goes between
   the bit's register side and its output buffer. ``key_valid`` reaches the
   gates through the free ``BUFx4`` nearest its driver. The used inputs
   leave their tie nets, and the changed nets lose their wires. The stage
   fails if a changed net had wiring above M4.
2. ``flow/metal_route.tcl`` routes the changed nets alone. The router moves
   neighbouring wires and clock trunks even when they are fixed, so this
   session reads the mapped DEF and turns every other signal net into a
   special net whose shapes are special wires. The changed nets are routed
   on M2 to M4. A session that starts from the database crashes here,
   hence the DEF.
3. ``scripts/splice_nets.py`` puts the changed nets' wiring, and nothing
   else, into the mapped DEF. It fails on wiring or vias outside M1 to M4
   and V1 to V3, and on a net that connects differently.
4. The final stage, the GDS and the views are the flow's own.

No cell is added, removed, moved or resized, fill included. The base layers
are every layer through V0, and the metal masks are M1 to M9 and V1 to V8,
so at most seven masks (M1 to M4, V1 to V3) are remade. Sign-off's frozen
check judges the metal-only rule and the held layers on B1.
``make gds-layer-diff`` compares B0's and B1's GDS layer by layer and fails
when a layer outside M1 to M4 and V1 to V3 changed. ``make
gds-layer-diff-bad`` adds a square on M6 and must see M6 changed.

Verification
~~~~~~~~~~~~

With ``+cleared_fields`` the testbench checks in every vclk cycle in which
``key_valid`` is 0 that the four fields are 0, and at the third vclk edge
after each fall of ``vrst_n`` that ``key_valid`` and the fields are 0. It
counts the checked cycles in gaps, with the keyer stopped and its gates
closed, in a vclk reset and in ``hrst_n`` alone. Sign-off runs every test
with it on the revision's RTL and netlists. ``make cleared-fields`` runs it
on the revision's RTL, and ``make cleared-fields-bad`` must see it fail on
the derivative's. The directed benches of releases 1.3 and 1.4 run on the
revision's RTL too. The unknowns-after-reset check adds the four fields on
the revision, and ``make x-after-reset-fields-bad`` runs it on the
derivative's netlist, whose key registers have no reset, and must see it
fail.

Equivalence compares B0's netlists with the derivative's RTL and B1's final
netlist with the revision's RTL. ``bejar_cvk_lp`` rebuilds with a final DEF
byte-identical to its release.

Scan and hold recovery, revision C0 (release 1.6)
-------------------------------------------------

The base B0 carries 2,551 hold buffers in 2,115 chains, 203 um2 or 4.4% of
its cell area, and 2,230 of them (177 um2) delay scan inputs. The chains are
stitched by location before the clock tree exists, so a flip-flop's SI is
often fed from a neighbour on another leaf whose clock arrives earlier, and
the repair may use only ordinary buffers, since the flow bars every
sub-unit-drive cell. Chain 7 holds all 1,117 hclk flip-flops against 564 or
565 in each vclk chain, so one load takes 1,117 shift cycles.

Release 1.6 adds the level ``bejar_cvk_lp_c0``, the all-layer revision C0 of
the cell ``bejar_cvk_lp``, which follows B1 on the chip.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration and locked limits
     - Hand-off cell name
   * - ``bejar_cvk_lp_c0``, revision C0
     - ``signoff/bejar_cvk_lp_c0.toml``, ``signoff/bejar_cvk_lp_c0.limits.toml``
     - ``bejar_cvk_lp``

C0 takes B1's function: the revision's RTL with the key field patch, since
release 1.8 with the handshake mends, synthesized and laid out anew.
It keeps the updated kit, the compact outline, B0's floorplan and pins, vclk
at 909 ps, the spare plan of B0 by the same scripts, the hold ECO stage and
every limit of ``bejar_cvk_lp``. Its locked limits add a cell area goal of
4,520 um2 and a ``[frozen]`` table that keeps B0's ports, pins, pin order and
outline, against B0's final layout as the start.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 5
     - vclk
     - 658 (chain 5: 659)
     - ``scan_in[0..5]``, ``scan_out[0..5]``
   * - 6, 7
     - hclk
     - 558, 559
     - ``scan_in[6..7]``, ``scan_out[6..7]``

Each chain stays in one clock domain, so no lockup latch is needed. No chain
holds more than 660 flip-flops, so one load takes 659 shift cycles (6.59 us at
10 ns) against B0's 1,117, and the chains of one clock differ by at most two.
For C0 this table replaces the 10% balance of the section "Scan" and the rule
of release 1.4 that the chains keep their domains and port mapping. Chain 6
now shifts on hclk, and the SDC times ``scan_in[6]`` and ``scan_out[6]``
against hclk when the level sets ``SCAN_MAP=c0``. The released levels keep
their own table. The reset synchronizer flip-flops and the spare flip-flops
stay out of the chains, and the clock gates' test enables stay on
``scan_en``.

Stitch and order
~~~~~~~~~~~~~~~~

The chains are stitched after global placement (``flow/scan_stitch_chains.tcl``),
as in the released levels but by the level's table, so the placement
judgement sees the scan nets. After the tree is built, the clock tree stage
orders each chain again (``flow/scan_reorder.tcl``, ``scripts/chain_order.py``)
and keeps its flip-flops. The flip-flops of one clock leaf follow each other
as one stretch, because a link between leaves loses the derate on their
unshared branches. A flip-flop's clock arrival is the mean of its leaf's at
FF, from which it differs by the leaf net's wire alone (0.8 ps at the median,
6 ps at most). A link may come from a flip-flop whose clock arrives at most a
window W earlier than its own. Within that rule the next leaf is the nearest
one from which the rest of the chain can still be ordered, and the flip-flops
of a leaf are taken nearest first. The last flip-flop of a chain is never a
synchronizer's first stage. Buffers and inverter pairs that placement put
between two chain stages are passed, and removed where they drive nothing
after the new order.

W is set so that a link at the window still meets the hold aim of 10 ps at FF
without a buffer::

    W = 0.95 t_cq - t_hold - u_hold - a - d
      = 0.95 x 32.6 - 3.5 - 8 - 10 - 3.5 = 6.0 ps

with the clock-to-QN delay of ``SDFHx1`` at FF (falling, 20 ps clock slew,
1.44 fF) and the 5% early derate on it, the SI hold time for a falling SI
(+3.5 ps, the larger of the two edges), the hold uncertainty of 8 ps, the aim
a, and d for the 5% derate on about 35 ps of unshared clock path on each
side. A first estimate of about 10 ps took the rising edge's hold
time (-3 ps) and no unshared path. Before repair, links within a leaf kept at
least 12.4 ps at FF, and links between leaves at equal arrival had 9.8 ps at
the median, so each change of leaf usually takes one hold cell. C0's chains
change leaf 278 times.

Hold cells and margins
~~~~~~~~~~~~~~~~~~~~~~

The hold repair and the hold ECO stage may use ``HB1xp67`` to ``HB4xp67``,
LVT or RVT (``HOLD_CELLS``, ``HOLD_ECO_CELL``); synthesis and every other
repair keep the exclusion of sub-unit-drive cells, which the repair sets again
after each hold pass. A repair buffer is placed at the load it delays and
legalized there. The repair runs in two passes, the scan inputs' hold checks
switched off in the first and the D inputs' in the second, so that each class
is repaired to its own margin.

The margins come from ``make hold-gap``, which times hold at FF in both
sign-off modes on B0's routed database before the hold ECO, once on the
repair's estimate of the wires and once extracted, and compares both with
sign-off. An end that the repair leaves at its margin is the one that must
still meet the aim after extraction, so the margin is the aim plus the largest
gap among the ends within 2 ps above B0's margin of 15 ps.

.. list-table:: Gap of the repair's estimate to sign-off at FF, B0 (r28)
   :header-rows: 1

   * - Class
     - Ends near the margin
     - Largest gap
     - Margin
     - All ends below 60 ps, 99th percentile
   * - D
     - 71
     - 1.86 ps
     - 12.0 ps
     - 6.8 ps
   * - SI
     - 1,135
     - 2.30 ps
     - 12.5 ps
     - 6.2 ps

The gap grows with the wire, so the ends far above the margin, which the
repair does not touch, have larger gaps than those near it. The two modes
give the same figures to within 0.1 ps. The hold ECO stage aims at 10 ps on
the detailed routes with ``HB1xp67_ASAP7_75t_R``.

Drop-in for B1
~~~~~~~~~~~~~~

C0 replaces B1 without a change to the abstract or to functional timing:
sign-off's frozen check holds B0's outline, ports, pins and pin order, and the
project's clock arrival figure (``make clock-arrival-dropin``) compares the
mean arrival at four groups of port registers with B0's on extracted wires.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - At FF
     - At SS
   * - pixel input registers
     - vclk
     - 120
     - no later than B0's, at most 10 ps earlier
     - within 10 ps of B0's
   * - key output registers
     - vclk
     - 61
     - within 10 ps of B0's
     - within 10 ps of B0's
   * - AHB input registers (``hrst_n`` with them)
     - hclk
     - 767
     - no later than B0's, at most 10 ps earlier
     - within 10 ps of B0's
   * - AHB output registers
     - hclk
     - 500
     - within 10 ps of B0's
     - within 10 ps of B0's

The ports of the released levels keep only 10 to 12 ps of hold at FF, so an
input register's clock may not arrive later than B0's. A tree of C0's own
placement met every group but the AHB input registers at FF, which it missed
by 1.64 ps while its hclk arrived 7.9 ps early at SS, because its root stood
beside the port where B0's stands 18 um away. C0 therefore places its
flip-flops and clock gates where B0's global placement has them and places
the rest around them (``flow/global_place_seeded.tcl``), and its hclk root
buffer and the five buffers it drives are SLVT (``CLOCK_TRUNK_SLVT``), which
moves every hclk sink earlier by the same amount and leaves the skew as built.

Targets
~~~~~~~

Measured on the routed C0:

- the longest chain at most 660 flip-flops, the chains of one clock within a
  few, each chain shifted on the final netlist by ``make own-scan-shift``;
- hold repair cells at most 100 um2 (B0: 203 um2), tabulated by pin, mode,
  corner and cell (``make hold-buffer-table``);
- cell area at most 4,520 um2, the locked goal (B0: 4,587 um2);
- standard-cell power at TT with the released windows: full load at most
  13.795 mW (B0's), idle at most 1.39 mW and at most 10% of full load;
- every limit of ``bejar_cvk_lp``, hold aimed at 10 ps at FF in both modes,
  the key outputs within 410 ps at SS, SLVT at most 32%;
- the clock arrival rule above;
- spares as B0, and no global-route overflow at the placement judgement.

Verification
~~~~~~~~~~~~

The testbench is locked for this work and runs with ``+cleared_fields`` on
C0's RTL and netlists. Equivalence compares C0's placed and final netlists
with B1's RTL. The layout check reads ``flow/chains_c0.tcl`` and
``layout-check-chains-bad`` must see it fail on C0's placement with the
released table; the scan shift check does the same on the final netlist
(``own-selftest-scan-chains``). ``make views-diff`` lists the port arcs of
C0's views that differ from B1's by more than 3 ps. B0 and B1 rebuild with
final DEFs byte-identical to their releases.

Lattice in 32-bit macros, derivative bejar_cvk_m32 (release 1.7)
----------------------------------------------------------------

A lattice node is 32 bits, and each ``fakeram_256x64`` (16.72 x 42 um, 139
signal pins on the west edge on M4) holds two nodes in a word. A lookup
therefore reads 512 bits from the eight macros and discards half of them at
the half-word selects. The kit's ``fakeram7_256x32`` is 8.36 x 42 um, holds
256 words of 32 bits and has 75 signal pins, all on the west edge on M4. Its
abstract timing is that of the wide macro (218 ps access, 50 ps setup and
hold, 25 fF on the clock pin). With two of them in a bank, one node a word,
a lookup enables only the macro that holds its node.

Release 1.7 adds the derivative ``bejar_cvk_m32``, which keeps the lattice
in sixteen such macros. Its function, outline, ports, pins and pin order are
those of the revision C0, so a chip can place either ``bejar_cvk_lp`` or
``bejar_cvk_m32`` in the same slot.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration and locked limits
     - Hand-off cell name
   * - ``bejar_cvk_m32``
     - ``signoff/bejar_cvk_m32.toml``, ``signoff/bejar_cvk_m32.limits.toml``
     - ``bejar_cvk_m32``

The derivative takes C0's RTL with ``cvk_lattice`` changed, and is
synthesized and laid out anew with the updated kit at vclk 909 ps. Its locked
limits keep every limit of ``bejar_cvk_lp`` and C0's cell area goal, and
their ``[frozen]`` table keeps C0's ports, pins, pin order and outline against
C0's final layout as the start. Sign-off judges the derivative under the
module name ``bejar_cvk``, which the locked testbench instantiates.

Banks
~~~~~

Each bank keeps its 256-word address and its half bit s[1] (``bank_half`` in
the RTL), which now selects a macro instead of a half-word.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Holds the nodes with
     - Bits of the host word
   * - lower
     - ``u_lattice.u_bank<N>_lower``
     - s[1] = 0
     - 31:0
   * - upper
     - ``u_lattice.u_bank<N>_upper``
     - s[1] = 1
     - 63:32

The wrapper ``cvk_sram_256x32`` is the only module that names
``fakeram7_256x32``. The change lies inside ``cvk_lattice``, whose ports stay
as they are. It is one more patch, ``eco/lattice_m32.patch``, which make
applies after C0's three patches to a copy of the unit in ``build/rtl_m32/``.
``make m32-patch-applies`` checks that it applies exactly and leaves the
ports unchanged, and ``m32-patch-applies-bad`` that it is refused on an
edited copy of the unit.

Macro enables
~~~~~~~~~~~~~

The enables of a bank's two macros are formed from the registered enable,
write enable and half bit of the address stage::

   lower_ce = bank_ce & (bank_we | ~bank_half)
   upper_ce = bank_ce & (bank_we | bank_half)

They reach the macros, which are clocked on the falling edge, in the same
first half period as the address.

.. list-table::
   :header-rows: 1

   * - Cycle of a bank
     - Lower macro
     - Upper macro
   * - host word write at address a
     - enabled, written with bits 31:0
     - enabled, written with bits 63:32
   * - lookup with s[1] = 0
     - enabled, read
     - idle
   * - lookup with s[1] = 1
     - idle
     - enabled, read
   * - keyer stopped without writes, blanking, reset
     - idle
     - idle

The half-word select becomes a select between the two macros' outputs by
the same registered half bit, and its result enters the read register on the
next rising edge.

The kit's Liberty charges each macro its clock energy of 1.345 pJ on every
edge, enabled or not, and 129 uW of leakage, so a power estimate of the
macros cannot show the halved reads. The project counts macro enables
instead, with the bench's models of the macros (``make macro-enables``).

.. list-table:: Macro enables
   :header-rows: 1

   * - Run
     - C0
     - ``bejar_cvk_m32``
   * - workload
     - 38,912 (36,864 in lookups, 2,048 in writes)
     - 40,960 (36,864 in lookups, 4,096 in writes)
   * - random, seed 1
     - 22,665 (20,608 in lookups, 2,057 in writes)
     - 24,722 (20,608 in lookups, 4,114 in writes)

The writes double, because each host word write enables both macros of its
bank. The lookups enable as many macros as in C0, each of 32 bits instead of
64. The two halves are used unevenly, about 64% lower and 36% upper in the
workload and about 13% and 87% in the random run.

Read cycle
~~~~~~~~~~

The narrow macro has the wide one's abstract timing, so the read cycle budget
of the section "Lattice memories and the read cycle" holds unchanged. That
includes the 10% derate of the typical-only view in the second half, which
the SDC now applies to the level's lattice macro. Each level names that macro
once (``LATTICE_MACRO``, the 64-bit macro unless the level sets another), and
sign-off's configuration passes it to the SDC as a variable. The half period
still covers the macros' hold time, so their inputs need no hold cells.

Floorplan
~~~~~~~~~

The outline is the compact one (die 137.16 x 110.16 um, 15,109.5 um2). C0's
pins are placed by the same pin script, and the south pins end 1 um west of
the macro rows at 25.164 um, where C0's rows start.
``flow/m32_floorplan.tcl`` finds the macros by query.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west, as in C0
     - pixel inputs, matrix, CORDIC, vclk root and its gates; the fabric and
       test pins on the south edge west of the macro rows
   * - north and south edges, from 25.164 to 122.284 um
     - four banks in a row against each edge, banks 0 to 3 (l[0] = 0) north
       and 4 to 7 south, in bank order from west to east, so that banks that
       differ only in s[0] are neighbours
   * - middle band between the rows
     - lattice index, interpolation, cluster distance
   * - east, 13.80 um wide (C0: 24.04 um)
     - combine, spill, output registers against the east pins

Each bank is 24.28 um wide. Its upper macro stands mirrored with its pins
east, then comes a pin channel of 7.56 um, and then its lower macro with its
pins west. In the north row the upper macro is MY and the lower one R0, in
the south row the upper R180 and the lower MX, so that the read data pins of
every macro face the band between the rows.

The channel is as narrow as the supply of its rows allows. Rows in a channel
lose the tap halo of 1 um on each side. The core grid's M5 straps are
0.12 um wide, with VDD every 5.4 um from 0.3 um off the core's west edge and
VSS 2.7 um after VDD. A row is crossed by both supplies, whatever their
phase, when it is at least one strap pitch plus a strap width wide::

   channel = 5.4 + 0.12 + 2 x 1.0 = 7.52 um
           = 7.56 um, rounded up to whole sites of 0.054 um (140 sites)

The channel rows are 5.56 um wide. The floorplan script prints the VDD and
VSS strap positions inside the rows of each channel and stops when a channel
lacks either supply. All eight channels are crossed by one VDD and one VSS
strap (bank 0: rows from 34.524 to 40.084 um, VDD at 39.180 um, VSS at
36.480 um).

Each channel serves 150 macro pins, 75 from each side, against about 278 in
each of C0's four 10 um channels. Its 157 M5 tracks at 0.048 um pitch and
210 M3 tracks at 0.036 um pitch carry the wires out of it. Soft blockages
keep the global placement out of the channels, as in C0, so the selects and
read registers stand at the channel mouths in the band, with the hold and
repair cells that detailed placement puts into the channels. Left open, the
channels took 1,361 flip-flops of other units, and the clock leaves along
eight narrow strips cost 83 more tree buffers than C0's tree. Full load then
rose to 14.084 mW, over the limit of 13.795 mW (run record r30). The wider banks leave an
east strip of 13.80 um against C0's 24.04 um. Its cells fill 64.1% of it at
placement against 57.9% of C0's, and the placement judgement found 0.4% of
its map cells at 80% or more of their tracks against C0's 0.2% (run record
r30).

A partial placement blockage at 50% density, 5 um wide, stands east of the
three vclk root clock gates at the west edge. Until the tree is built, the
gates' outputs carry the gated vclk branches of about 1,500 sinks each, and
the enable registers crowded beside them overflowed one M2 edge by one track
at the first placement judgement. With the blockage the judgement showed no
overflow.

Macro grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each lattice macro's M4 rails are joined by M5 straps 0.12 um wide, with a
halo of 0.5 um. At C0's pitch of 2.7 um a 16.72 um macro has 6 VDD and 6 VSS
straps, but an 8.36 um macro only 3 of each. A narrow macro draws about as
much as a wide one in the IR analysis, about 3.06 mW of Liberty power and the
3 mW that sign-off adds to each macro, about 6 mW in all. The derivative
therefore sets the pitch over its macros to 1.35 um (``MACRO_STRAP_PITCH``),
which gives each narrow macro 6 straps of each supply.

In the IR analysis the sixteen macros draw about 97 mW against C0's 48.5 mW,
and the block about 103 mW against 54.7 mW. Scaled by current, C0's static
drop of 1.10% becomes about 2.1%, and more locally at the macros. ``make
ir-estimate`` estimates the drop before the grid is kept. Its table, from the
run record r30, "Derivative with sixteen 32-bit macros", follows.

.. list-table:: Static drop at TT, estimate scaled by C0's sign-off
   :header-rows: 1

   * - Grid over the macros
     - VDD
     - VSS
   * - C0, 2.7 um over 16.72 um macros
     - 1.01%
     - 1.10%
   * - derivative, 2.7 um
     - 2.23%
     - 1.89%
   * - derivative, 1.35 um (kept)
     - 1.94%
     - 1.78%
   * - derivative, 0.9 um
     - 1.90%
     - 1.70%

The estimate times the placed layout with each macro at its Liberty power
plus 3 mW and the supplies fed at their M9 pins, and is scaled by C0's
sign-off drop over C0's estimate (1.145 for VDD, 1.055 for VSS). Halving
the pitch gains 0.29 points on VDD, and a third again only 0.04, so most of
the rise comes from the doubled macro current. The supply of the block is
about 154.5 mA in the estimate against C0's 84.6 mA. Sign-off then read
1.94% on VDD and 1.85% on VSS.

Scan, clock and hold
~~~~~~~~~~~~~~~~~~~~

The derivative keeps C0's chain table (``flow/chains_c0.tcl``, six vclk
chains of 658 or 659 flip-flops and two hclk chains of 558 and 559, scan map
``c0``), the stitch at placement and the order after the tree within
W = 6 ps. The hold repair keeps the cells ``HB1xp67`` to ``HB4xp67`` and the
margins of 12 ps on D and 12.5 ps on SI, and the hold ECO stage aims at
10 ps at FF. The spare plan is C0's: groups of twelve spares by the density
of the placed cells, placed at global placement as for B0, with groups
added until each cell lies within 15 um of one. The derivative's placement
started from 50 groups and added 13 to bring every cell within reach,
against C0's 7, which gives 63 groups (756 spares and 63 tie cells, 2.7% of
its placed cells) against C0's 57.

Sign-off's frozen table keeps only C0's ports, pins, pin order and outline,
and no rule holds the clock arrival at the port registers to C0's. The
derivative therefore does not place its flip-flops and clock gates where
B0's global placement has them, as C0 does (section "Drop-in for B1").

C0's hold buffer table (run record r28) holds 79 D and 16 SI cells that no
mode or corner of the final timing asks for. Most of them were placed by the
routing stage's hold pass, which pads ends that already meet its margin.
Rerun with only the ends that miss it, the pass inserts 12 of its 107
cells. Another 16 cells serve ends that were short only at the repair's
estimate before routing, and for those ends the median difference between
the estimate and the extracted timing was +3.3 ps.

For this level the hold ECO stage first removes each hold cell of the repair
whose end keeps the aim of 10 ps at FF in ``func`` and ``shift`` without it,
with a guard of 2 ps, and checks every end after the removal
(``HOLD_ECO_REMOVE``).

Targets
~~~~~~~

Measured on the routed derivative:

- every limit of ``bejar_cvk_lp`` at SS, TT and FF in ``func`` and
  ``shift``, hold aimed at 10 ps at FF in both modes, the key outputs within
  410 ps at SS;
- C0's outline, ports, pins and pin order, held by sign-off's frozen check,
  and a die of at most 15,120 um2;
- cell area at most 4,520 um2;
- static IR drop within 3% on each rail;
- SLVT at most 32% of the cells;
- a latency of 28 cycles, one key a cycle;
- standard-cell power at TT: full load at most 13.795 mW, idle at most
  1.39 mW and at most 10% of full load;
- one macro of each bank enabled in each lookup cycle and both in each host
  word write, none while the keyer is stopped without writes, counted on the
  final netlist over the bench's workload and random run;
- the longest chain at most 660 flip-flops;
- hold repair cells at most 100 um2;
- no global-route overflow at the placement judgement.

Verification
~~~~~~~~~~~~

The testbench is locked for this work and runs with ``+cleared_fields`` on
the derivative's RTL and netlists, as sign-off runs it. ``make m32-function``
runs the workload, AHB and random tests on the derivative's RTL. Equivalence
compares the derivative's netlists with its RTL. The checks below are
specific to the derivative.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Failing input
   * - ``make lattice-bench``
     - the derivative's ``cvk_lattice`` matches the wide lattice on the same
       stimulus, with every word of every bank written and every node read
       through both halves
     - the two halves exchanged (``lattice-bench-bad``)
   * - ``make macro-enables``, on the final netlist
     - the macro enables of the targets
     - both macros enabled on lookups (``macro-enables-bad``)
   * - ``make m32-rtl-equiv``
     - the derivative's RTL equals C0's with ``cvk_lattice`` a black box on
       both sides; the datapath units whose files are the same on both sides
       are boxed too, as in the clock gate proof
     - the half bit inverted at the lattice's pins (``m32-rtl-equiv-bad``)
   * - own check derate
     - every derate on library cells matches an instance
     - a derate that names the other macro (``own-selftest-derate``)
   * - layout check, rule "channel supplies"
     - each channel row is crossed by a VDD and a VSS strap
     - the VDD straps of one channel removed (``layout-check-supplies-bad``)

The locked testbench does not catch a write that leaves out the lower macro
when the half bit is 1. Its workload writes with the half bit at 0, and the
random run reads back few of those words. The lattice bench and the macro
enable check catch such a write.

The derivative takes the handshake mends of release 1.8 with C0 (section
"Handshake mends (release 1.8)").

Handshake mends (release 1.8)
-----------------------------

Release 1.8 mends two handshakes in the RTL of every current level. With
the first, a start of frame that arrives in the cycle in which the idle time
runs out, while a commit waits, starts the idle load and the tagged load
together: the commit is acknowledged at once, and a parameter write taken
after that reaches keys of the tagged frame. With the second, an arm
written while vclk still shows the previous sample's done is reported done
only if hclk sees that done fall before the new sample completes, which it
cannot while hclk is stopped. Both break rules of the interface
specification (sections "Commit", "Backing sampler" and "Resets").

.. list-table::
   :header-rows: 1

   * - Level
     - Hand-off cell name
     - How it is made
   * - ``bejar_cvk_fast``
     - ``bejar_cvk_fast``
     - new run from synthesis, release 1.2's outline and floorplan
   * - ``bejar_cvk_eco2``
     - ``bejar_cvk``
     - functional ECO on the routed ECO database ``bejar_cvk_eco``, by the
       stages of release 1.3 with the mends' points added
   * - ``bejar_cvk_compact_eco``
     - ``bejar_cvk_compact``
     - functional ECO on the routed compact database ``bejar_cvk_compact``,
       by the same stages
   * - ``bejar_cvk_lp_c0``
     - ``bejar_cvk_lp``
     - functional ECO on C0's routed layout of release 1.6, which make
       rebuilds from B1's netlist in build/bejar_cvk_lp_c0_base, by the same
       stages, so that its scan chains, clock trees, hold cells and spares
       stay and with them the arrivals of the drop-in rule
   * - ``bejar_cvk_m32``
     - ``bejar_cvk_m32``
     - functional ECO on its routed layout of release 1.7, which make
       rebuilds from C0's RTL of release 1.6 with the lattice patch
       (design_m32_base.json) in build/bejar_cvk_m32_base, by the same stages

Each keeps its configuration and locked limits. The superseded levels
(``bejar_cvk``, ``bejar_cvk_eco``, ``bejar_cvk_compact``, ``bejar_cvk_lp``,
B0 and B1) keep their RTL and rebuild with final DEFs byte-identical to
their releases; they carry both faults.

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Released
     - Mended
   * - ``cvk_clock_ctrl``
     - the idle load (``run_copy``) starts whenever a commit waits, the
       keyer runs, the pipeline is empty and the idle time has run out
     - and no start of frame is accepted in that cycle; that start of frame
       takes the tagged load alone
   * - ``cvk_sampler``
     - done is set when the sample completes and cleared at the next arm
     - done is also cleared while the arm is low, so it holds only while vclk
       sees the arm
   * - ``cvk_ahb_regs``
     - the arm register drives the crossing; done is taken once the
       synchronized done has been seen low after the arming write
     - the crossing is driven by ``done_low_seen`` (port ``arm_request``),
       set at the arming write when the synchronized done reads 0, or as
       soon as it does; done is taken only while it is set
   * - ``bejar_cvk``
     - the arm register to the clock control
     - ``arm_request`` to the clock control

No register is added or removed and every register keeps its name in the
RTL. Synthesis names a register by its kind as well, and the sampler's done
becomes a plain register with a synchronous reset where it had an enable
(``u_sampler.done$_SDFFE_PP0P_`` becomes ``u_sampler.done$_SDFF_PP0_``). The
ECO's cone copy and C0's seeded placement therefore match registers by name
without that suffix, and the ECO gives the done register its new name in the
database, so that each final netlist names every register as synthesis
does; sign-off's frozen check of eco2 and compact_eco, which keeps the clock
tree, excepts that one renamed sink. The changed points are the data inputs
of ``u_clock_ctrl.load_all``, ``u_sampler.done``,
``u_ahb_regs.done_low_seen`` and the first stage of the arm's synchronizer
(``eco/handshakes.points`` with the reset path change's ports for eco2 and
compact_eco, ``eco/handshakes_lp.points`` for C0 and the derivative). The
ECOs of C0 and the derivative repair hold to the 10 ps aim of their own
layouts' hold ECO. A new layout of C0 or of the derivative would have to
meet again the placement and drop-in targets of releases 1.6 and 1.7, which
the ECO keeps as they were met.

Each side of the sample handshake now waits on a level that stays until the
other side acts. vclk holds done low while it sees no arm, and high from the
sample's end while it sees the arm. hclk raises the request only with the
request down and the synchronized done low, so vclk has seen the request
fall since the last sample, and takes done only with the request up, when a
high done can only be this sample's. ``SAMPLE_ARMED`` reads 1 from the
arming write, also while the request waits for done to fall, and
``SAMPLE_DONE`` reads 0 until this sample's done is taken. The idle load
and the tagged load are exclusive in every cycle, which the clock control's
assertion ``tag_in |-> !loading && !load_all`` and its converse on
``load_all`` check in every simulation.

The patches are ``eco/handshakes.patch`` for the standard grade's units
(after the reset path patch) and ``eco/handshakes_lp.patch`` for the
revision's units (after the clock gate and key field patches); each is
refused on the other's units. ``design_mended.json`` (eco2, compact_eco),
``design_fast.json``, ``design_lp_c0.json`` and ``design_m32.json`` name the
mended RTL. The crossing list of the current levels names
``u_ahb_regs.done_low_seen`` as the arm's source
and gives the sample results the scheme of the crossing table
(``signoff/bejar_cvk_handshakes_mended.toml``); that of the superseded
levels keeps ``u_ahb_regs.sample_arm`` and their results held while done.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Failing input
   * - ``make commit-race``
     - on the mended RTL of both grades and of the derivative with 32-bit
       macros, every key of the tagged frame matches the reference model
       with the committed set, a start of frame after IDLE_CYCLES - 1,
       IDLE_CYCLES and IDLE_CYCLES + 1 empty cycles, 32 cycles after the
       last pixel with IDLE_CYCLES at 0, and on the synchronized request
       after ENABLE and COMMIT written back to back
     - the RTL without the mends (``commit-race-bad``)
   * - ``make sample-rearm``
     - on the same RTL, SAMPLE_DONE with this sample's results within a
       bound after hclk runs again, for an arm written just before hclk
       stops, an arm after an hclk reset with a completed sample on the
       vclk side, and an arm written while vclk is stopped
     - the RTL without the mends (``sample-rearm-bad``)
   * - ``make status-sync-reset``
     - on every RTL set, the hclk synchronizers of the sampler's done, of
       RELOAD and of ACTIVE read 0 after each hclk edge with ``hrst_n`` low,
       checked while their vclk sources are 1 (section "Resets": ``hrst_n``
       resets every hclk register); no port shows the done synchronizer's
       clear once the mends are in, so sign-off's mutant of that clear
       survives, and this bench reaches inside
     - the done synchronizer's clear cut on the mended RTL
       (``status-sync-reset-bad``)
   * - ``make mended-patch-applies``
     - each patch applies exactly to its units and changes each
     - each patch on the other grade's units (``mended-patch-applies-bad``)

Sign-off runs the locked testbench, coverage and mutants on each level's
mended RTL and its netlists, and equivalence of the netlists with that RTL.
The directed benches of earlier releases (reset cycle, crossing clear,
queue wrap reset) run on the mended RTL sets as well as on the superseded
ones.
