r15: the compact derivative, from synthesis to sign-off
=======================================================

The compact derivative was built with the updated kit from synthesis on, in
the outline of its own requirement, and judged by the whole sign-off and the
own checks. The floorplan was chosen from placement trials judged at global
route.

Synthesis on the updated kit
----------------------------

Synthesis with the updated kit's Liberty (``SYNTH_LIB_DIR``) wrote a netlist
byte-identical to the frozen one: the frozen netlist holds no banned cell, and
the Liberty of the other cells is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 26,878 (26,870 standard cells and 8 macros)
   * - flip-flops, clock gates
     - 5,069, 3
   * - LVT, SLVT, RVT
     - 76.6%, 23.4%, 0%
   * - banned by the kit update
     - 0
   * - standard-cell area by LEF
     - 3,858.2 um2 (the first synthesis gave 3,861)
   * - macro area
     - 5,617.9 um2
   * - starting utilization at the fixed outline
     - 65.0% (9,476.1 of 14,580 um2)

The floorplan stage computes the outline from 65% of 3,861 + 5,618 um2 at
1.25:1 and rounds it to 2,500 sites by 400 rows::

   outline: die 137.160 x 110.160 um, core 135.000 x 108.000 um (400 rows)
   outline: cells 3858.2 um2, macros 5617.9 um2, utilization 0.650

Floorplan trials
----------------

Each trial was taken through placement and scan stitching and judged by
``make place-judge``: global route with the routing stage's layers and
adjustment, the congestion map away from the macros, and placed timing at SS
with ideal clocks, scan flops, clock gates, derates and uncertainty in. The
band is the 24 um between the macro rows. The trials ran with the settings
``COMPACT_SCHEME`` and ``COMPACT_CHANNEL`` of ``flow/compact_floorplan.tcl``;
in them each macro's x was rounded to the site grid, which left a 0.02 um
sliver between back-to-back pairs (see the first route below), and the
density-limit trial used code that was not kept. The frozen floorplan's own
judgement is given for reference.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Side widths (um)
     - Overflow
     - Band cells at 80% or more
     - Band max
     - Placed vclk slack (ps)
   * - frozen outline (reference)
     - 30, 29
     - 0
     - 5.5%
     - 97%
     - +20.2
   * - every macro facing west, own 6 um channel, read pins towards the band
     - 22, 22
     - 1
     - 10.4%
     - 97%
     - -3.4
   * - pairs face to face, shared 6 um channel
     - 26, 26
     - 1
     - 24.7%
     - 100%
     - +5.5
   * - pairs, shared 8 um channel
     - 26, 26
     - 0
     - 21.1%
     - 100%
     - +8.0
   * - pairs, 8 um, cell density at most 50% at the channels' mouths
     - 26, 26
     - legalization failed (DPL-0033)
     -
     -
     -
   * - pairs, shared 10 um channel
     - 24, 24
     - 0
     - 8.7%
     - 97%
     - +15.9
   * - pairs, shared 12 um channel
     - 22, 22
     - 0
     - 8.7%
     - 94%
     - +5.4

With one channel a macro, the sides shrank to 22 um and the matrix in the west
region missed vclk (``u_matrix.channel2[26]`` to ``u_matrix.level3[48]``).
Face-to-face pairs free one channel width a row. At 6 and 8 um the shared
channels' mouths crowded the band, since both macros' 64 read and 64 write
bits pass there. 10 um removed the overflow and the band's hot spots, and 12
um gave nothing more while taking side width. The 10 um pairs were taken.

The chosen floorplan, with the pairs back to back and no sliver, judged again
(commit 69550dc)::

   utilization: 69.0% (cells and taps 4443.2 um2, macros 5617.9 um2, core 14580.0 um2)
   global route usage and overflow (H/V/total): 18.57%   0 / 0 / 0
   judge setup ss vclk: WNS 5.4 ps, TNS 0.0 ps, 0 failing endpoints
   congestion band: 9840 map cells, median 64%, 95th percentile 82%, max 97%,
   at or above 80/90/100%: 8.7/0.2/0.0% of cells

Placed slack moved between +5 and +16 ps with this change alone, so the
trials' timing differences of under 10 ps are within the placer's own
variation; the congestion figures were steady. The congestion map is
``doc/images/compact_congestion.png``, copied from the judgement by ``make
judge-picture``.

First route
-----------

The first route of the 10 um pairs left two M4 spacing violations between
the back-to-back macros (banks 1 and 2, banks 5 and 6), whose site-rounded
positions were 0.02 um apart::

   violation type: Metal Spacing
     srcs: inst:u_lattice.u_bank1.u_macro inst:u_lattice.u_bank2.u_macro
     bbox = (68.5600, 67.0560) - (68.5800, 109.0560) on Layer M4

Only the row's start is now rounded to the site grid, and the macros in a row
take their offsets exactly, so the pairs abut. The next route was clean.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - vclk setup at SS (ps)
     - hold at FF (ps)
   * - placed, before the tree
     - +17.1
     - -2.1
   * - clock tree and repair (hold margin 15 ps)
     - +16.0
     - +14.6
   * - final, extracted
     - +16.9
     - +10.0

Repair after the tree added 1,765 hold buffers. Legalization left 138 cells
in the shared channels beside the macros, mostly inverters and flip-flops
next to the band. The final database has 30,773 cells
(4,604.1 um2, 70.1% with the macros), 0 router and DRC violations.

Sign-off
--------

``signoff run signoff/bejar_cvk_compact.toml`` on this database, before its
rows were in runs/signoff.csv::

   PASS  slack        42 of 42 items passed, 90 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  ir           2 of 2 items passed, 519 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL bejar_cvk_compact (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +25.9 ps at SS, hold +11.3 ps at FF, die 15,109.5 um2,
IR drop 1.23% (est.), clock skew 14.7 ps, port skew 5.3 ps. The one miss was
the record, which needs the level's rows; r16 adds them. No hold or setup
miss was left, so no ECO stage was needed on the routed database.

The own checks on the derivative all passed::

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN slvt-share PASS SLVT 19.0% of 30773 standard cells, limit 32%
   OWN idle-power PASS idle 1.854 mW, full load 14.534 mW of standard cells, 12.8% (limit 15%)
   OWN outline PASS bejar_cvk_compact: die 137.160 x 110.160 um, 15109.5 um2 (at most 15120),
   1.2451:1 (1.25:1 within 1%); 65.0% utilization at floorplan (65% within 1 point)
   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list
   OWN handoff-timing PASS within 5 ps of sign-off: setup func SS 25.9/25.9, hold func FF 11.3/11.3,
   setup shift SS 221.5/221.5, hold shift FF 13.5/11.3 ps (hand-off/sign-off)
   OWN renamed-gds PASS top cell bejar_cvk_compact, no cell bejar_cvk; equal to the signed-off GDS
   by LayoutDiff (228 cells, 316686 shapes)

Checks with the other level's targets
-------------------------------------

Each level's layout check and outline check passed on its own layout and
failed on the other level's placed layout::

   targets of bejar_cvk (on the derivative's layout)
   FAIL floorplan utilization: 65.0% of the core, target 53%
   FAIL macro orientation: bank 0 MY for R0, bank 2 MY for R0, bank 4 R180 for R0, ...
   OWN outline FAIL utilization off: bejar_cvk: die 137.160 x 110.160 um, ...

   targets of bejar_cvk_compact (on the frozen layout)
   FAIL floorplan utilization: 53.0% of the core, target 65%
   FAIL macro orientation: bank 0 R0 for MY, bank 2 R0 for MY, bank 4 R0 for R180, ...
   FAIL channel keep-outs: no soft keep-out of 10.0 um on the pin side of ...
   OWN outline FAIL utilization and die area off: bejar_cvk_compact: die 151.686 x 121.770 um, 18470.8 um2 (at most 15120), ...

The released levels
-------------------

The flow's scripts were reorganized for the derivative. Rebuilt from
synthesis with them, the frozen final DEF (sha256 ec3106d9...) and the ECO's
final DEF (cd50dd4e...) are byte-identical to those of release 1.0; r16
repeats this from a clean checkout.
