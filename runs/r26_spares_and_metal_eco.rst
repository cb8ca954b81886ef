r26: the base B0 with spare cells and its metal-only revision B1
================================================================

The base ``bejar_cvk_lp_b0`` and the revision ``bejar_cvk_lp_b1`` of
release 1.5 (plan, section "Metal-only revision (release 1.5)") were built
in ``build/bejar_cvk_lp_b0`` and ``build/bejar_cvk_lp_b1`` on 8 threads,
judged by ``signoff run`` with ``--record`` at each level and by the own
checks (``make own-checks-lp-b0``, ``make own-checks-lp-b1``). The layouts
are those of the working tree on commit 982f644, whose flow scripts and make
rules were committed next. The derivative's figures are those of r24 unless
a row says otherwise.

Spare plan
----------

``flow/spares.tcl`` ran in the global placement stage, after the
derivative's own global placement, and placed the groups by the placed-cell
density (``scripts/spare_groups.py``)::

   spare groups: 57 (started at 50), every cell within 14.6 um of a group centre (reach 15.0 um)
   spares: 684 cells in 57 groups, and 57 tie-low cells

Each group holds a ``TIELOx1`` and twelve LVT spares: two ``INVx1``, a
``BUFx2``, a ``BUFx4``, a ``NAND2x1``, a ``NOR2x1``, two ``AND2x2``, an
``OR2x2``, an ``AO21x1``, an ``OA21x2`` and a ``DFFHQNx1``. The spares take
67.3 um2 and the ties 2.5 um2. 49 spare flip-flops took their clock from the
three gated vclk branches (13, 11 and 25) and 8 from the hclk net. The clock
tree stage counted 4,009 vclk and 1,125 hclk sinks, the spare flip-flops
among them, and built the tree through them.

``make spare-report BUILD=build/bejar_cvk_lp_b0`` wrote the positions of
every spare in the routed base to ``runs/bejar_cvk_lp_b0_spares.tsv``,
committed in 73c1fe6 ahead of the change's commits. The report ran after
the first trial mapping, on the same final database that the mapping
reads, and the mapping took only spares that it lists as free::

   spares: 684 in 57 groups, 29480 standard cells
   distance to the nearest group centre: mean 4.7 um, most 12.9 um (_29791_)

Placement judgement
-------------------

``make place-judge BUILD=build/bejar_cvk_lp_b0`` against the derivative's
judgement of r24. Three arrangements of a group's cells were judged, each
with the same group centres.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow (H / V / total)
     - Band at or above 80 / 90 / 100%
     - Core at or above 80 / 90 / 100%
     - Placed setup SS vclk
   * - derivative (r24)
     - 1 / 0 / 1
     - 22.3 / 4.2 / 0.0%
     - 8.0 / 1.5 / 0.0%
     - +14.1 ps
   * - 1: two rows beside the centre (kept)
     - 0 / 0 / 0
     - 22.4 / 4.4 / 0.1%
     - 8.2 / 1.6 / 0.0%
     - +12.9 ps
   * - 2: each group moved by up to 4 um to the fewest signal pins
     - 1 / 0 / 1
     - 22.9 / 4.0 / 0.0%
     - 8.3 / 1.4 / 0.0%
     - +10.1 ps
   * - 3: one row about the centre, so that the tie net stays on one row
     - 2 / 0 / 3
     - 23.2 / 4.0 / 0.0%
     - 8.6 / 1.4 / 0.0%
     - +11.9 ps

Attempt 1 has no overflow and was taken to routing. Its band is 0.1 point
above the derivative's at 80% (2,206 against 2,198 of 9,840 map cells) and
0.2 point above at 90%. The mean congestion of the band is the same
(67.82 against 67.84%), so the groups add no demand on the whole, but
within 2 um of a group centre 16 more map cells are at 80% or more, against
37 more over the rest of the band, which holds nine times as many cells.
The pin-density move of attempt 2 took groups to the channel edges beside
the macros, where few pins but many wires are, and attempt 3's longer
single rows displaced more cells in their rows. Neither came closer, and
the difference that remains is within the spread of these three
placements, so the band target is listed as missed by 0.1 point and the
base went on. Placed timing and hold were within 1.2 ps and 0.1 ps of the
derivative's::

   judge setup ss vclk: WNS 12.9 ps, TNS 0.0 ps, 0 failing endpoints
   judge hold ff vclk: WNS -9.8 ps, TNS -337.7 ps, 38 failing endpoints
   judge hold ff hclk: WNS -7.6 ps, TNS -146.0 ps, 87 failing endpoints

Base B0
-------

The clock tree, routing, hold ECO and final stages ran as the derivative's.
The router left no violation, and the hold ECO stage buffered 3 ends.
Sign-off passed at the first run, with only the record check missing, which
``--record`` then wrote::

   SIGNOFF PASS bejar_cvk_lp_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make hold-buffer-table BUILD=build/bejar_cvk_lp_b0`` attributes each hold
buffer chain to the pin it protects and to the mode and corner at which its
end would fall under the 15 ps repair margin without it, estimated from the
final timing (the repair ran once, with both modes' paths in one session)::

   hold buffers: 2551 in 2115 chains (2548 from the repair, 3 from the hold ECO)

.. list-table::
   :header-rows: 1

   * - Pin
     - Chains
     - Buffers
     - Area (um2)
     - Asked at FF
     - Asked at SS
     - Asked by neither
   * - D
     - 179
     - 275
     - 22.41
     - 108 chains, 204 buffers
     - 53 chains, 142 buffers
     - 71 chains, 71 buffers
   * - SI
     - 1,910
     - 2,230
     - 176.97
     - 1,823 chains, 2,143 buffers
     - 281 chains, 438 buffers
     - 87 chains, 87 buffers
   * - D and SI
     - 26
     - 46
     - 3.73
     - 26 chains, 46 buffers
     - 15 chains, 28 buffers
     - none

``func`` and ``shift`` ask for the same chains at both corners, since the
kit's scan flip-flops keep the hold check of D and of SI in both modes.
No chain is asked for at SS alone. The SI chains hold 87% of the hold
buffer area, which is where a later area job would look. Of the 158 chains
asked for by neither, 66 come within 1 ps of the margin.

The change on B0
----------------

``make lp-b1`` synthesized the revision's RTL (25,234 cells, for
equivalence only) and ran the metal-only ECO's stages on B0's final
database.

Two mappings were tried, with the same gates. In the first, the spare
``BUFx4`` for ``key_valid`` was the one nearest the middle of the 24 field
buffers, 5.8 um from it. The field outputs then met their budget with 57.0 ps
at SS, against 313 ps and more in B0. The path report showed why::

     2   11.7  184.7   89.2  377.7 ^ _29785_/Y (INVx1_ASAP7_75t_R)
    24   38.7  137.4  113.6  491.3 ^ spare_g20_buf_1/Y (BUFx4_ASAP7_75t_L)
     1    3.7   33.1   81.0  572.3 ^ spare_g44_and2_1/Y (AND2x2_ASAP7_75t_L)

``key_valid``'s own ``INVx1`` drove the long wire to that buffer. The second
mapping, kept, takes the free ``BUFx4`` nearest that driver (group 49,
8.2 um from it), which then drives the 24 gate inputs along the east strip::

     2    2.3   41.4   32.0  320.6 ^ _29785_/Y (INVx1_ASAP7_75t_R)
    24   39.3  132.4   63.4  384.0 ^ spare_g49_buf_1/Y (BUFx4_ASAP7_75t_L)

.. list-table:: Spares used by the revision
   :header-rows: 1

   * - Signal
     - Spares
     - Group
     - Distance to the output buffer (um)
   * - ``key_valid``
     - ``BUFx4``
     - 49
     - 8.2 (to the driver)
   * - ``key_sof``, ``key_eol``
     - ``AND2x2``
     - 49, 09
     - 6.9, 6.2
   * - ``key_alpha[11:0]``
     - 8 ``AND2x2``, 4 ``NAND2x1`` with ``INVx1``
     - 02, 03, 08, 09, 19
     - 6.6 to 25.9
   * - ``key_shadow[9:0]``
     - 7 ``AND2x2``, 3 ``NAND2x1`` with ``INVx1``
     - 37, 43, 44, 49
     - 5.5 to 30.6

32 spares of 9 groups in the east strip were used: 17 ``AND2x2``, 7
``NAND2x1``, 7 ``INVx1`` and one ``BUFx4``. 66 nets changed: 24 new nets to
the output buffers, 7 between a NAND and its inverter, the buffered
``key_valid``, the 24 register-side field nets and ``key_valid``'s driver
net, and the tie nets of the 9 groups. None of them had wiring above M4 in
B0. The scratch routing session held 32,837 nets as special nets and
routed the 66 in 1,032 um (M2 102, M3 486, M4 443 um), with no violation
after its third pass. The splice took their wiring alone::

   spliced 66 nets, wiring on M1, M2, M3, M4, VIA12, VIA23, VIA34

Outside these 66 nets the NETS section of B1's final DEF equals B0's, and
its COMPONENTS, PINS and SPECIALNETS sections are byte-identical to B0's.
``make gds-layer-diff`` compared the two GDS files layer by layer::

   M1         19/0    577731   577763    131    99       0.000000   no
   M2         20/0    388264   388526    640    375      1.844424   yes
   V1         21/0    1063367  1063399   131    99       0.074520   yes
   V2         25/0    137691   137842    259    108      0.118908   yes
   M3         30/0    264119   264697    764    186      8.970372   yes
   V3         35/0    45097    45325     230    2        0.100224   yes
   M4         40/0    100750   101095    348    3        10.780656  yes
   Changed layers: M2 V1 V2 M3 V3 M4
   PASS only layers that may change changed (M1 M2 M3 M4 V1 V2 V3)

Six masks change (M1's shapes were redrawn, but its mask is the same). Every
layer from V4 up and every base layer is unchanged. ``make
gds-layer-diff-bad`` added a 0.5 um square on M6 to B0's GDS and saw M6 as
the only changed layer and the check fail on it. Sign-off's frozen check on
B1 found no change of the ports, base layers, clock tree, pins, pin order,
outline or of any layer from V4 to M9, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 66::

   SIGNOFF PASS bejar_cvk_lp_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines above are those of the kept mapping; the first mapping's run
showed the same frozen result with 67 nets.

Before and after
----------------

.. list-table:: Base against the derivative
   :header-rows: 1

   * - Figure
     - ``bejar_cvk_lp`` (r24)
     - ``bejar_cvk_lp_b0``
   * - placed cells (sign-off)
     - 29,600
     - 30,221, of them 741 spares and ties
   * - spares
     - none
     - 684 in 57 groups, 57 tie cells
   * - cell area, utilization (flow)
     - 4,509.0 um2, 69.5%
     - 4,587.5 um2, 70.0%
   * - overflow, band at 80% or more at placement
     - 1, 22.3%
     - 0, 22.4%
   * - setup at SS, hold at FF (sign-off)
     - +29.7 ps, +12.3 ps
     - +32.0 ps, +12.5 ps
   * - hold buffers
     - 2,597 (5 from the hold ECO)
     - 2,551 (3 from the hold ECO)
   * - idle, full load, share (own check, TT)
     - 1.183 mW, 13.729 mW, 8.6%
     - 1.220 mW, 13.795 mW, 8.8%
   * - SLVT share, IR drop
     - 21.0%, 1.24%
     - 21.3%, 1.11%
   * - hclk port registers (own figure), mean arrival and skew at SS
     - 770, 170.47 ps, 10.09 ps
     - 770, 169.47 ps, 11.27 ps

.. list-table:: Revision against base
   :header-rows: 1

   * - Figure
     - ``bejar_cvk_lp_b0``
     - ``bejar_cvk_lp_b1``
   * - spares used
     - none
     - 32 in 9 groups, 652 free
   * - changed nets, changed layers
     - 
     - 66, M2 V1 V2 M3 V3 M4
   * - key fields, worst setup at SS (``make key-paths``)
     - +313.9 ps (``key_shadow[0]``)
     - +99.8 ps (``key_alpha[8]``)
   * - ``key_valid``, setup at SS
     - +325.3 ps
     - +309.0 ps
   * - key fields, worst hold at FF
     - +33.9 ps
     - +54.0 ps
   * - setup at SS, hold at FF (sign-off)
     - +32.0 ps, +12.5 ps
     - +32.0 ps, +12.5 ps
   * - idle, full load, share (own check, TT)
     - 1.220 mW, 13.795 mW, 8.8%
     - 1.221 mW, 13.807 mW, 8.8%

The fields now arrive about 215 ps later at SS through a gate 6 to 31 um
from their buffers and the long ``key_valid`` net, well within the key
budget of 410 ps. Sign-off's worst paths are inside the keyer and are
unchanged.

Bench and own checks
--------------------

Sign-off ran the bench with ``+cleared_fields`` in all 12 runs on B1's RTL
and netlists, and its mutant run caught 29 of 30 and 20 of 20. The survivor
is the arm synchronizer's mutant of the earlier levels, drawn as number 31
in B1's RTL and 30 in B0's, and listed in tb/pending. ``make
cleared-fields`` counted the checked cycles on the revision's RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles with ``key_valid`` low
     - Gap
     - Stopped
     - vclk reset
     - ``hrst_n`` alone
     - ``vrst_n`` falls
   * - resets
     - 40,534
     - 17,547
     - 22,473
     - 451
     - 63
     - 73
   * - enable
     - 19,555
     - 4,608
     - 14,929
     - 18
     - 0
     - 0
   * - blanking
     - 15,176
     - 2,116
     - 13,042
     - 18
     - 0
     - 0
   * - workload
     - 13,688
     - 703
     - 12,967
     - 18
     - 0
     - 0

On the derivative's RTL ``make cleared-fields-bad`` saw every run fail,
first on an unknown field and then on a stale one::

   resets: BENCH ERROR at 25.452 ns: cleared fields: key_alpha is xxx at edge 29 with key_valid 0 (gap)
   ... key_alpha is 2c1 at edge 14862 with key_valid 0 (vclk reset)

The plan's text put the reset edge at the first or second vclk edge after
``vrst_n`` falls. In this design ``key_valid`` clears at the third, since
the synchronizer has two plain stages after its three asynchronous ones. The
bench checks the third edge, and a copy that checked the second failed on
the revision at all five falls with keys in flight.

Every own check passed at both levels. B1's unknowns-after-reset check
covers the four fields, and ``make x-after-reset-fields-bad`` saw it fail on
the derivative's netlist::

   selftest x-after-reset: OWN x-after-reset FAIL unknown after reset: key_alpha from 5.001 ns, key_shadow from 5.001 ns

Not run here: the release runs of both levels and their clean rebuild,
which r27 records.
