Bejar-CVK integration notes
===========================

``bejar_cvk`` is a flat hard block on ASAP7 with eight ``fakeram_256x64``
macros inside. It is handed over twice: as the frozen database, signed off
with the installed kit, and as the ECO database, which is the same layout
with 13 hold buffers added and is signed off with the updated kit (wire
capacitance x1.10 on M1 to M4 and x1.06 on M5 to M7, and the cells that the
update bans removed). A chip that is built with the updated kit takes the
ECO views. Release 1.1 adds the compact derivative ``bejar_cvk_compact``, the
same design in an 18% smaller outline, built with the updated kit from
synthesis on. Release 1.2 adds the fast speed grade ``bejar_cvk_fast``, with
vclk at 841 ps in the outline of release 1.0, also built with the updated
kit. Release 1.3 revises the ECO and compact databases so that ``hrst_n``
may take the AHB budget, and release 1.4 adds the low-power derivative
``bejar_cvk_lp``. Release 1.5 hands that derivative over again at two
levels, a base B0 with spare cells (``bejar_cvk_lp_b0``) and a metal-only
revision B1 of it (``bejar_cvk_lp_b1``), and release 1.6 its all-layer
revision C0 (``bejar_cvk_lp_c0``). Release 1.7 adds the derivative
``bejar_cvk_m32``, which holds the lattice in sixteen ``fakeram7_256x32``
macros. Release 1.8 mends two handshakes in the current levels (the fast
grade, both reset path revisions, C0 and the derivative with 32-bit macros),
whose views replace those of the same names. Their sections at the end give
what differs. The figures below come
from the sign-off runs that the README names.
Where the two databases of release 1.0 differ, both are given.

Views
-----

``make handoff`` writes the frozen views into ``build/bejar_cvk/handoff``
and ``make eco-handoff`` the ECO views into ``build/bejar_cvk_eco/handoff``.
The GDS files are ``build/bejar_cvk/final.gds`` and
``build/bejar_cvk_eco/final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bejar_cvk.lef``
     - abstract with pins, obstructions and the M9 supply pins
   * - ``bejar_cvk.v``
     - final netlist, without fill, decap and tap cells
   * - ``bejar_cvk_func.sdc``, ``bejar_cvk_shift.sdc``
     - constraints of each mode, standing alone
   * - ``bejar_cvk_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, each written in a session of that corner
       alone
   * - ``bejar_cvk_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics extracted by OpenRCX with the kit's rules, the same file
       for each corner, since the kit has one set of rules

The ECO's Liberty and SPEF are made with the updated kit, and its GDS uses
the kit's cell layouts, which the update does not change.

Outline and pins
----------------

The die is 151.686 x 121.770 um, with its origin at the lower left corner.
The core is 149.526 x 119.610 um, inset by 1.08 um on each side. The block
uses M1 to M7 for signals and M8 and M9 for its grid. The abstract LEF
covers the die with obstructions on M1 to M9 around the pins, so the parent
routes no signal over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``vclk``, ``vrst_n``, ``pix_valid``, ``pix_sof``, ``pix_eol``,
       ``pix_rgb[35:0]`` (41 pins)
   * - east
     - M4
     - ``key_valid``, ``key_sof``, ``key_eol``, ``key_alpha[11:0]``,
       ``key_fg[35:0]``, ``key_shadow[9:0]`` (61 pins)
   * - south
     - M5
     - ``hclk``, ``hrst_n``, the AHB-Lite slave (``ahb_*``, 86 pins),
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (106 pins)

The exact pin shapes are in the LEF. The frozen and the ECO databases have
the same pins in the same places, which the ECO sign-off holds.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and VSS. Its grid has M1
and M2 rails, M5 straps at 5.4 um pitch, M6 straps at 5.4 um, M7 straps at
16.2 um that join M6 to M8, and an M8 and M9 mesh at 16.2 um. The M9 straps,
1.6 um wide and running north to south over the whole die, are the supply
pins (27 shapes each for VDD and VSS). Each macro's M4 rails are joined by
M5 straps at 2.7 um pitch.

The static IR drop of 1.32% (9.3 mV, both databases) assumes that every M9
pin shape is an ideal source along its whole length. The parent grid must
therefore strap each of the block's M9 pins to its supply. With fewer feed
points the drop will be higher. Power is 55.4 mW at TT in the workload, of
which sign-off gives 48.5 mW to the macros. Power and IR drop that involve
the macros are estimates.

Clocks
------

``vclk`` (1.1 GHz, 909 ps) enters on the west edge and ``hclk`` (400 MHz,
2.5 ns) on the south edge. Both are asynchronous to each other, and every
crossing between them is synchronized inside the block. In scan shift both
clocks run at 10 ns.

The duty cycle of ``vclk`` at the pin must lie between 48% and 52%. The
lattice macros are clocked on the falling edge, and the half-cycle paths
into and out of them are closed with 45 ps of setup uncertainty, which
covers that range.

The insertion delay is the mean clock arrival at the registers, as sign-off
measures it. The parent clock tree must balance its sinks against these
figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Database
     - SS
     - TT
     - FF
   * - ``vclk``
     - frozen
     - 201.2 ps
     - 149.2 ps
     - 120.8 ps
   * - ``vclk``
     - ECO
     - 204.0 ps
     - 151.3 ps
     - 122.3 ps
   * - ``hclk``
     - frozen
     - 130.8 ps
     - 99.2 ps
     - 82.0 ps
   * - ``hclk``
     - ECO
     - 132.7 ps
     - 100.5 ps
     - 83.1 ps

Port budgets
------------

The budgets are given against the mean clock arrival at the block's
registers, so that they do not change when the block's tree changes. An
input budget is the time from that arrival to the data at the pin, and an
output budget is the time that the parent needs from the pin to its own
register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``pix_*``
     - vclk
     - 365 ps
     -
   * - ``key_*``
     - vclk
     -
     - 410 ps
   * - ``ahb_*``
     - hclk
     - 1,250 ps
     - 1,250 ps
   * - ``hrst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - vclk or hclk
     - 40% of the period
     - 40% of the period
   * - every port in scan shift
     - vclk or hclk
     - 3 ns
     - 3 ns

The minimum delay of every budget is 0. ``vrst_n`` is asynchronous and
bounded only by a maximum delay of one vclk period to the reset
synchronizer. The drivers are taken as ``BUFx4_ASAP7_75t_R``, the loads as
10 fF on ``key_*`` and 5 fF elsewhere.

The hand-off SDC files move each budget to the clock pin by adding the
insertion delay of the slow corner to ``-max`` input delays and taking it
off ``-max`` output delays, and by doing the same with the fast corner's
for ``-min``. The delay is derated by 1.05 or 0.95, whichever makes the
check harder, and no credit is taken for the clock path that a port shares
with its register. Each file therefore suits setup at SS and hold at FF,
and is a few ps stricter at the ports than sign-off. Timed on their own,
netlist, SPEF, Liberty and SDC give sign-off's worst setup and hold within
0.2 ps, as the own check ``handoff-timing`` shows for each database.

Hold margin at the ports
------------------------

Flat timing at the top reads hold inside a block a few ps worse than the
block alone. The block leaves the following hold slack at FF on its port
paths, with the budgets of 0 ps minimum delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Frozen
     - ECO
   * - ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hwdata`` inputs
     - 10.0 ps
     - 10.7 ps
   * - ``pix_rgb`` inputs
     - 11.9 ps
     - 12.3 ps
   * - ``pix_valid``, ``pix_sof``, ``pix_eol`` inputs
     - 17.6 ps
     - 18.6 ps
   * - ``scan_in`` inputs (shift)
     - 16.0 ps
     - 16.3 ps
   * - ``key_*`` outputs
     - 44.7 ps
     - 45.0 ps
   * - ``ahb_hrdata`` outputs
     - 91.7 ps
     - 93.1 ps

Inside the block the worst hold slack at FF is 7.3 ps in the frozen
database and 9.7 ps in the ECO database.

Resets
------

``vrst_n`` is asynchronous, active low, and must be low for at least one
vclk period. It is asserted asynchronously and released through a
synchronizer 5 vclk edges after it rises. ``hrst_n`` is synchronous to hclk,
active low, and must be sampled low at one rising edge of hclk. The two
resets are independent, and either may come first. The interface
specification gives the effect of each and the link reset handshake that
follows.

The released views give ``hrst_n`` 40% of the hclk period, 1,000 ps after
the mean clock arrival. In these databases ``hrst_n`` reaches
``ahb_hresp``, ``ahb_hreadyout`` and ``ahb_hrdata[11:8]`` through logic
alone (the link hold clears the queue's free count), so the parent must
deliver it within that budget, not within the AHB budget of 1,250 ps. Timed
at 1,250 ps (run r18), the six ports miss setup at SS and hold is unchanged:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS, 1,000 ps
     - Setup at SS, 1,250 ps
   * - frozen
     - +80.0 ps
     - -170.0 ps
   * - ECO
     - +79.7 ps
     - -170.3 ps
   * - compact
     - +84.3 ps
     - -165.7 ps

No register path from ``hrst_n`` fails at 1,250 ps (433 ps or more left).
The fast grade removes the combinational path and takes 1,250 ps.

Scan
----

The block has eight scan chains of ``SDFH`` scan flip-flops, stitched by
location. In scan mode ``test_mode`` and ``scan_en`` are 1, both clocks run
at 10 ns, and the synchronized resets are bypassed from their pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 5
     - vclk
     - 564 each
   * - 6
     - vclk
     - 565
   * - 7
     - hclk
     - 1,117

``SDFH`` has only an inverted output, and each flip-flop passes its ``QN``
to the next one's ``SI``, so every stage inverts, as does every inverter
that the layout put between stages. Counted that way, chains 0 to 5 deliver
the shifted data at ``scan_out`` as it was loaded, and chains 6 and 7 (573
and 1,119 inversions) deliver it inverted. The ECO's hold buffers do not
invert. The reset synchronizer flip-flops are not in any chain.

Note that the kit's Liberty of the clock gates (``ICG*``) puts ``when``
conditions on the clock arcs. A plain timing session with the kit's files
in shift mode then leaves 7,374 endpoints behind the gates unconstrained.
Sign-off reads copies without these conditions. A chip timing its scan
shift must do the same, or those registers go untimed. The own check
handoff-timing reads such copies (``scripts/icg_arcs.py``) and fails on any
unconstrained endpoint. Before it did, it read the kit's files, and on the
compact views it read a shift hold of 13.5 ps against sign-off's 11.3 ps,
because sign-off's worst path, launched behind a clock gate, went untimed.
The shift SDC files are still written from a session with the kit's files,
so their mean vclk arrival leaves out the gated registers and differs from
sign-off's by 3 to 5 ps (compact 214.4 against 209.6 ps at SS and 123.8
against 127.1 ps at FF, frozen 119.4 against 120.8 ps at FF). This moves the shift budgets at the clock pin by
that much, which the check's 5 ps tolerance covers; it is left as released.

Estimates
---------

The macros have abstract views and a typical-only timing view. Every figure
that involves them is an estimate: the lattice read paths at each corner
(their cells carry a 10% derate in both directions), the macros' power and
the IR drop. The parent should time the macros' own paths with its
characterized views when these exist.

Frozen and ECO views
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen
     - ECO
   * - kit
     - installed ASAP7
     - updated copy (``make kit``)
   * - cells
     - 29,558
     - 29,571 (13 ``BUFx2_ASAP7_75t_L`` hold buffers added, named
       ``eco_hold*``)
   * - instances on their frozen master and place
     -
     - 100% (29,566 of 29,566; fill, decap and taps left out)
   * - worst setup, SS
     - +28.2 ps
     - +25.7 ps
   * - worst hold, FF
     - +7.3 ps
     - +9.7 ps
   * - wire capacitance, sign-off extraction
     - 25.6 pF
     - 27.8 pF
   * - pins, outline, grid
     - as above
     - the same

The ECO's Liberty views are slower than the frozen ones by the added wire
capacitance, and its SPEF holds that capacitance. The frozen views must
not be used with the updated kit, nor the ECO views with the installed one.

Compact derivative
------------------

``bejar_cvk_compact`` is the same design (RTL, constraints, modes, ports,
scan chains, latency and limits) laid out anew in a smaller outline, with
the updated kit from synthesis on. It is signed off as the module
``bejar_cvk``, which the locked testbench instantiates, and handed over under
its own name, so that a chip library can hold it beside release 1.0. ``make
compact`` writes its views into ``build/bejar_cvk_compact/views``: the GDS,
abstract LEF, Liberty of each corner, netlist, SPEF and the SDC of each mode,
each carrying ``bejar_cvk_compact`` as its cell, module or design name. The
own check renamed-gds shows that the renamed GDS equals the signed-off GDS
but for the top cell's name, and the own check handoff-timing times the
renamed views against sign-off's figures. Like the ECO's, its views must be
used with the updated kit only.

The die is 137.160 x 110.160 um (15,109.5 um2), with its origin at the lower
left corner, and the core 135.000 x 108.000 um, inset by 1.08 um on each
side. Signals use M1 to M7 and the grid M8 and M9, as in release 1.0. The
pins keep their edges, layers and order, and are spread over the smaller
edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span and pitch
   * - west
     - M4
     - 41, as in release 1.0
     - y = 4.3 to 105.8 um, 2.54 um
   * - east
     - M4
     - 61, as in release 1.0
     - y = 3.9 to 106.2 um, 1.70 um
   * - south
     - M5
     - 106, as in release 1.0
     - x = 2.2 to 24.1 um, 0.21 um

The grid is that of release 1.0 on the smaller die. Its M9 straps, 1.6 um
wide at 16.2 um pitch, are the supply pins (24 shapes for VDD and 27 for VSS
as sign-off counts them). The static IR drop of 1.23% (8.6 mV) again assumes
that every M9 pin shape is an ideal source along its whole length. Power is
55.4 mW at TT in the workload, 48.5 mW of it given to the macros; power and
IR drop that involve the macros are estimates.

Insertion delay, as the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``vclk``
     - 209.6 ps
     - 156.3 ps
     - 127.1 ps
   * - ``hclk``
     - 109.3 ps
     - 80.3 ps
     - 64.8 ps

Hold slack at FF on the port paths, with the budgets of 0 ps minimum delay:

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold at FF
   * - ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hwdata`` inputs
     - 11.9 ps
   * - ``pix_rgb`` inputs
     - 15.5 ps
   * - ``pix_valid``, ``pix_sof``, ``pix_eol`` inputs
     - 14.4 ps (11.5 ps in shift mode)
   * - ``scan_in`` inputs (shift)
     - 17.8 ps
   * - ``key_*`` outputs
     - 43.1 ps
   * - ``ahb_hrdata`` outputs
     - 80.9 ps

Inside the block the worst hold slack at FF is 11.3 ps, and the worst setup
slack at SS 25.9 ps.

The scan chains hold the same flip-flops per chain (564 in chains 0 to 5,
565 in chain 6, 1,117 in chain 7) in an order that follows the derivative's
placement. Chains 0 to 5 deliver the shifted data as loaded and chains 6 and
7 (567 and 1,137 inversions) deliver it inverted, as in release 1.0.

.. list-table:: Differences from the views of release 1.0
   :header-rows: 1

   * - Item
     - Release 1.0 (ECO)
     - Compact derivative
   * - cell name in every view
     - ``bejar_cvk``
     - ``bejar_cvk_compact``
   * - die
     - 151.686 x 121.770 um
     - 137.160 x 110.160 um
   * - pin positions
     - as the LEF gives
     - same edges, layers and order, other positions
   * - placed cells
     - 29,571
     - 30,773
   * - worst setup at SS, hold at FF
     - +25.7 ps, +9.7 ps
     - +25.9 ps, +11.3 ps
   * - ``vclk`` insertion delay at SS
     - 204.0 ps
     - 209.6 ps
   * - IR drop (est.)
     - 1.32%
     - 1.23%


Fast speed grade
----------------

``bejar_cvk_fast`` runs vclk at 841 ps (1.189 GHz) in ``func``; hclk, the
shift clocks, the uncertainties and the port budgets are those of release
1.0, as absolute delays, and ``hrst_n`` takes the AHB budget of 1,250 ps. It
is the same keyer with the same latency of 28 cycles, except for the
response in the hclk cycle in which ``hrst_n`` first falls, which the
interface specification gives. It is built with the updated kit from
synthesis on, in the outline, pins and grid of release 1.0, and signed off
as the module ``bejar_cvk``. ``make fast`` writes its views into
``build/bejar_cvk_fast/views`` (GDS, abstract LEF, Liberty of each corner,
netlist, SPEF and the SDC of each mode), each carrying ``bejar_cvk_fast`` as
its cell, module or design name. The own checks renamed-gds and
handoff-timing judge these copies. Like the ECO's, its views must be used
with the updated kit only.

The die, core, pin edges, layers and positions are those of release 1.0
(151.686 x 121.770 um). The grid is the frozen one. The static IR drop of
1.37% (9.6 mV) again assumes that every M9 pin shape is an ideal source.
Power is 57.7 mW at TT in the workload, 50.4 mW of it given to the macros;
power and IR drop that involve the macros are estimates. Idle power is 12.8%
of full load at 841 ps.

Insertion delay, as the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``vclk``
     - 203.0 ps
     - 151.1 ps
     - 122.6 ps
   * - ``hclk``
     - 134.0 ps
     - 101.9 ps
     - 84.2 ps

Hold slack at FF on the port paths in ``func`` of the layout of release 1.2,
with the budgets of 0 ps minimum delay, as ``make routed-paths`` timed them
(r19). The layout of release 1.8 has not been timed this way:

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold at FF
   * - ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hwdata`` inputs
     - 13.9 ps
   * - ``hrst_n`` input
     - 56.6 ps
   * - ``pix_rgb`` inputs
     - 13.5 ps
   * - ``pix_valid``, ``pix_sof``, ``pix_eol`` inputs
     - 20.3 ps
   * - ``scan_in`` inputs
     - 14.6 ps
   * - ``key_*`` outputs
     - 48.7 ps
   * - ``ahb_hresp``, ``ahb_hreadyout``, ``ahb_hrdata`` outputs
     - 50.3 ps

Sign-off gives the layout of release 1.8 a worst hold slack at FF of
12.8 ps in both modes, on the path from ``ahb_haddr[9]``, which the views
alone read as 13.2 ps, and a worst setup slack at SS of 25.2 ps in
``func`` (170.2 ps in shift).

The scan chains hold the same flip-flops per chain (564 in chains 0 to 5,
565 in chain 6, 1,117 in chain 7). Chains 0 to 5 deliver the shifted data as
loaded and chains 6 and 7 (571 and 1,131 inversions) deliver it inverted, as
in release 1.0.

.. list-table:: Differences from the views of release 1.0
   :header-rows: 1

   * - Item
     - Release 1.0 (ECO)
     - Fast speed grade
   * - cell name in every view
     - ``bejar_cvk``
     - ``bejar_cvk_fast``
   * - vclk in ``func``
     - 909 ps
     - 841 ps
   * - ``hrst_n`` budget
     - 1,000 ps
     - 1,250 ps
   * - placed standard cells
     - 29,571
     - 31,680
   * - worst setup at SS, hold at FF
     - +25.7 ps, +9.7 ps
     - +25.2 ps, +12.8 ps
   * - ``vclk`` insertion delay at SS
     - 204.0 ps
     - 203.0 ps
   * - IR drop (est.)
     - 1.32%
     - 1.37%

Reset path ECO revisions (release 1.3)
--------------------------------------

Release 1.3 revises the two databases of the updated kit that are in
production, so that ``hrst_n`` may arrive within the fabric's AHB budget of
1,250 ps after the hclk edge, as it does at every keyer on the chip. Each
revision replaces the views of its start level and keeps its cell name:

.. list-table::
   :header-rows: 1

   * - Cell name
     - Revision to use
     - Its views
     - ``hrst_n`` budget
     - Replaces
   * - ``bejar_cvk``
     - ``bejar_cvk_eco2``
     - ``build/bejar_cvk_eco2/handoff``, GDS ``build/bejar_cvk_eco2/final.gds``
     - 1,250 ps
     - the ECO views of release 1.0 (1,000 ps), with the updated kit
   * - ``bejar_cvk_compact``
     - ``bejar_cvk_compact_eco``
     - ``build/bejar_cvk_compact_eco/views``
     - 1,250 ps
     - the compact views of release 1.1 (1,000 ps)

The frozen views of release 1.0 (installed kit) and the fast grade's
(``bejar_cvk_fast``, already at 1,250 ps) are not revised. A chip that keeps
an older view of ``bejar_cvk`` or ``bejar_cvk_compact`` must deliver
``hrst_n`` within 1,000 ps to it (section "Resets").

What differs from the views that each revision replaces:

- Function: only the response in the hclk cycle in which ``hrst_n`` first
  falls (interface specification, section "Resets"): a ``LAT_DATA_HI``
  write in that cycle ends with OKAY and is not queued, and
  ``STATUS.QUEUE_FREE`` reads the queue's count, where the older views
  answer ERROR and read 0.
- Timing arcs: the Liberty of a revision has no combinational arc from
  ``hrst_n`` to ``ahb_hresp``, ``ahb_hreadyout`` or ``ahb_hrdata[11:8]``;
  ``hrst_n`` reaches registers only, with a setup check against hclk. The
  SDC of each mode gives ``hrst_n`` 1,250 ps.
- Layout: about twenty gates of the AHB response and read path are new,
  and as many removed, in free sites of the same outline; the ports, pin
  shapes and order, outline, grid and clock tree are those of the start
  database, so the abstract LEF has the same pins and the insertion delays
  of the start level hold to within the repair's few buffers (sections
  "Frozen and ECO views" and "Compact derivative").
- The shift SDC of a revision takes the mean vclk arrival at the registers
  with the clock gates' arcs unconditioned, as the hand-off timing check
  times it (section "Scan"); the released views keep the arrival that they
  were released with.
- Netlist: the scan chains hold the same flip-flops in the same order.

The hand-off timing check times each revision's views alone and compares
them with sign-off. ``bejar_cvk_eco2`` agrees to 0.1 ps. On
``bejar_cvk_compact_eco`` the worst hold at FF is an AHB input path
(``ahb_hwdata[0]`` to a queue entry, +11.8 ps in sign-off), and the views
read it 1.2 ps better (13.0 ps in all): sign-off times the input's minimum
delay from the clock arrival at a reference register (59.7 ps at FF on that
path), the stand-alone SDC from the mean arrival at the registers at FF
(61.7 ps). A chip that times these views should keep that 2 ps in mind on
the AHB inputs' hold.

``make eco2`` and ``make compact-eco`` build each revision from the routed
start database through its views; ``make own-checks-eco2`` and
``make own-checks-compact-eco`` run the hand-off timing check and the other
own checks on them.

Idle power derivative (release 1.4)
-----------------------------------

``bejar_cvk_lp`` is the compact revision with clock gates on the
host-written hclk registers, for chips that keep keyers disabled with a live
control port. Its pins, pin order, outline and function are those of
``bejar_cvk_compact`` and ``bejar_cvk_compact_eco``, and ``hrst_n`` takes
the AHB budget of 1,250 ps, as in ``bejar_cvk_compact_eco``. It is built with
the updated kit from synthesis on and signed off as the module
``bejar_cvk``. ``make lp`` writes its views into
``build/bejar_cvk_lp/views`` (GDS, abstract LEF, Liberty of each corner,
netlist, SPEF and the SDC of each mode), each carrying ``bejar_cvk_lp`` as
its cell, module or design name. Like the other views of the updated kit,
they must be used with that kit only.

The derivative has 36 clock gates (``ICGx2_ASAP7_75t_L``) on hclk, one for
each queue entry, staged parameter address, sampler rectangle word and
lattice staging word, which clock 1,059 of the 1,117 hclk flip-flops. Each
gate takes ``scan_en`` as its test enable, so every register shifts in
``shift``, and the scan chains keep their count, lengths and ports. The note
on the clock gates' arcs in section "Scan" applies to these gates as well.

.. list-table:: The compact cells side by side (``bejar_cvk_compact`` as in section "Compact derivative" and run r15, ``bejar_cvk_compact_eco`` from r32, ``bejar_cvk_lp`` from r23 and r24)
   :header-rows: 1

   * - Item
     - ``bejar_cvk_compact``
     - ``bejar_cvk_compact_eco``
     - ``bejar_cvk_lp``
   * - ``hrst_n`` budget
     - 1,000 ps
     - 1,250 ps
     - 1,250 ps
   * - clock gates
     - 3 on vclk
     - 3 on vclk
     - 3 on vclk, 36 on hclk
   * - idle and full-load standard-cell power, TT
     - 1.854, 14.534 mW
     - 1.854, 14.535 mW
     - 1.183, 13.729 mW
   * - ``hclk`` insertion delay, SS, TT, FF
     - 109.3, 80.3, 64.8 ps
     - 109.5, 80.4, 64.9 ps
     - 170.2, 123.8, 98.0 ps
   * - ``vclk`` insertion delay, SS, FF
     - 209.6, 127.1 ps
     - 209.7, 127.2 ps
     - 205.4, 122.9 ps
   * - placed standard cells
     - 30,773
     - 30,779
     - 29,600
   * - SLVT share
     - 19.0%
     - 19.0%
     - 21.0%
   * - worst setup at SS, hold at FF
     - +25.9 ps, +11.3 ps
     - +25.9 ps, +11.8 ps
     - +29.7 ps, +12.3 ps

The insertion delay is the mean clock arrival over every register of the
clock, as sign-off measures it, and the views carry it. Over the 770 hclk
port registers alone (``make clock-arrival``) it differs by less than
0.3 ps. ``hclk`` reaches the
derivative's registers later, since every gated branch holds a gate and the
ungated leaves are balanced to the gated branches. A chip that puts ``bejar_cvk_lp`` in place of a compact cell must
therefore rebalance hclk at the block's pin, by 61 ps at SS and 33 ps at FF.

For a chip that keeps most of its keyers disabled, ``bejar_cvk_lp`` is the
better cell. It saves 0.671 mW for each disabled keyer against
``bejar_cvk_compact_eco``, about 8 mW for twelve disabled keyers of sixteen,
and draws 0.806 mW less at full load. ``bejar_cvk_compact_eco`` stays the
cell for a chip whose hclk tree is already balanced to the compact views.

``make own-checks-lp`` runs the hand-off timing check and the other own
checks on the derivative's views.

Metal-only revision (release 1.5)
---------------------------------

Release 1.5 hands over ``bejar_cvk_lp`` at two levels, the base B0 and its
metal-only revision B1. B0 is the derivative of release 1.4 laid out again
with spare cells. It takes the same synthesized netlist (both patches), the
updated kit, the compact outline and floorplan, vclk at 909 ps and the hold
ECO stage, and ``hrst_n`` keeps the AHB budget of 1,250 ps. B1 changes the
wiring of B0 alone, to clear four key fields between keys. Both are signed
off as the module ``bejar_cvk`` and handed over under the cell name
``bejar_cvk_lp`` (GDS top cell, LEF macro, Liberty cell, netlist module,
SPEF and the SDC of each mode). Like the other views of the updated kit,
they must be used with that kit only.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Built by
     - Its views
   * - ``bejar_cvk_lp_b0``
     - base B0
     - ``make lp-b0``
     - ``build/bejar_cvk_lp_b0/views``
   * - ``bejar_cvk_lp_b1``
     - B1, metal-only revision of B0
     - ``make lp-b1``
     - ``build/bejar_cvk_lp_b1/views``

B0's views can take the place of release 1.4's ``bejar_cvk_lp`` in pins, pin
order, outline and function, but the layout is new. Its Liberty, SPEF and
insertion delays are therefore its own, and a chip that moves to B0 takes
them from B0's views. Sign-off gives B0 a worst setup slack of +32.0 ps at
SS and a worst hold slack of +12.5 ps at FF, and B1 the same to within
0.1 ps (r26).

B1 shares B0's cells, places and base layers, so a chip built with B0 can
take B1 by remaking seven metal masks or fewer. B1 remakes six: M2, M3, M4,
V1, V2 and V3. Its M1 shapes were redrawn, but the M1 mask is identical.
Sign-off's frozen check on B1 found no change of ports, base layers, clock
tree, pins, pin order or outline, and none on V4 to M9, and
``make gds-layer-diff`` gives the table of changed layers (r26).

What B1 changes at the ports:

- Function: ``key_alpha``, ``key_shadow``, ``key_sof`` and ``key_eol`` are 0
  in every vclk cycle in which ``key_valid`` is 0, where B0 and every
  earlier level leave them undefined (interface specification, section
  "Cleared key fields"). ``key_fg`` and ``key_valid`` are unchanged, and so
  are the latency and every key value while ``key_valid`` is 1. A mixer that
  qualifies every field by ``key_valid`` sees no difference between B0 and
  B1.
- Structure: each of the 24 field bits leaves its register through a spare
  gate ahead of its output buffer, an AND2 or a NAND2 and an inverter.
  ``key_valid`` reaches the 24 gates through a spare ``BUFx4`` near its
  driver, so the port keeps its own load.
- Timing: the fields arrive about 215 ps later at SS than in B0, which
  leaves about 100 ps of the 410 ps key budget. Hold at the key ports rises.

.. list-table:: Key port paths, routed levels with the flow's constraints and final parasitics (r26)
   :header-rows: 1

   * - Path
     - B0
     - B1
   * - ``key_alpha``, ``key_shadow``, ``key_sof``, ``key_eol``, worst setup
       slack at SS
     - 313.9 ps (``key_shadow[0]``)
     - 99.8 ps (``key_alpha[8]``, through a NAND2 and inverter 18.7 um
       from its output buffer)
   * - ``key_valid``, setup slack at SS
     - 325.3 ps
     - 309.0 ps
   * - the four fields, worst hold slack at FF
     - 33.9 ps
     - 54.0 ps

B0 holds 684 spare cells in 57 groups, placed after global placement by the
density of the placed cells. Each group has 12 LVT cells (two ``INVx1``,
``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, two ``AND2x2``, ``OR2x2``,
``AO21x1``, ``OA21x2`` and ``DFFHQNx1``) and a ``TIELOx1`` cell that ties
their inputs low. Their outputs are open. Every standard cell lies within
15 um of a group centre, 4.7 um on average and 12.9 um at most on the routed
base (r26). Each spare flip-flop is a sink of the clock tree, on the leaf of
the nearest register's clock (49 on the three gated vclk branches, 8 on the
ungated hclk net), with its data tied low and on no scan chain. The scan
chains keep their count, domains and port mapping.

B1 uses 32 spares, all in nine groups of the east output strip (groups 02,
03, 08, 09, 19, 37, 43, 44 and 49): 17 ``AND2x2``, 7 ``NAND2x1`` and
``INVx1`` pairs and one ``BUFx4``. 652 spares are left free, and every one
of the 57 groups keeps some.

.. list-table:: Spares by kind
   :header-rows: 1

   * - Kind
     - In B0
     - Free after B1
   * - ``AND2x2``
     - 114
     - 97
   * - ``NAND2x1``
     - 57
     - 50
   * - ``INVx1``
     - 114
     - 107
   * - ``BUFx2``, ``BUFx4``
     - 57, 57
     - 57, 56
   * - ``NOR2x1``, ``OR2x2``, ``AO21x1``, ``OA21x2``
     - 57 each
     - 57 each
   * - ``DFFHQNx1``
     - 57
     - 57
   * - all spares
     - 684
     - 652

``runs/bejar_cvk_lp_b0_spares.tsv`` and ``runs/bejar_cvk_lp_b1_spares.tsv``
list every spare and tie cell with its group, master, place and state, as
``make spare-report`` writes them from each level's final database. A
further metal-only revision can use only the spares that the table of its
start lists as free.

``make own-checks-lp-b0`` and ``make own-checks-lp-b1`` run the hand-off
timing check and the other own checks on each level's views. For B1 they
also run the table of changed layers and the unknowns-after-reset check on
the fields, each with its failing input.

All-layer revision C0 (release 1.6)
-----------------------------------

Release 1.6 hands over ``bejar_cvk_lp`` at one more level, the revision C0.
It has B1's function and replaces B1 on the chip with the same abstract: the
outline, ports, pins and pin order of B0, which sign-off's frozen check holds
against B0's final layout. Its cells, places, wires and clock tree are new.
It is signed off as the module ``bejar_cvk`` and handed over under the cell
name ``bejar_cvk_lp``, with the updated kit only.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Built by
     - Its views
   * - ``bejar_cvk_lp_c0``
     - C0, all-layer revision after B1
     - ``make lp-c0``
     - ``build/bejar_cvk_lp_c0/views``

C0's views take the place of B1's: GDS, abstract LEF, Liberty at SS, TT and
FF, netlist, SPEF and one SDC for each mode. The abstract is B1's, so the
chip's floorplan and routing stay. The Liberty, SPEF and insertion delays are
C0's own, and a chip takes them from C0's views. Sign-off gives C0 a worst
setup slack of +30.9 ps at SS and a worst hold slack of +10.9 ps at FF
(r32).

Scan
~~~~

C0 is not a drop-in for scan. Its chains are new, and chain 6 shifts on hclk:

.. list-table::
   :header-rows: 1

   * - Chain
     - B1 (and every earlier level)
     - C0
   * - 0 to 5
     - vclk, 564 or 565 flip-flops
     - vclk, 658 or 659 flip-flops
   * - 6
     - vclk, 565 flip-flops
     - hclk, 558 flip-flops
   * - 7
     - hclk, 1,117 flip-flops
     - hclk, 559 flip-flops
   * - one load
     - 1,117 shift cycles, 11.17 us at 10 ns
     - 659 shift cycles, 6.59 us at 10 ns

A chip that takes C0 must move ``scan_in[6]`` and ``scan_out[6]`` to its
hclk shift source, where C0's ``shift`` SDC times them, and make its test
patterns again from C0's netlist, since the order within every chain is new.
With chain 6 left on a vclk shift source, the link to and from it is an
untimed crossing.

Port timing against B1
~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the port registers stays close to B0's and B1's,
as the project's clock arrival figure measures it on extracted wires (``make
clock-arrival-dropin``, r32). At FF the input port registers' clocks arrive
no later than in B1:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - B1 at SS
     - C0 at SS
     - B1 at FF
     - C0 at FF
   * - pixel inputs (120)
     - vclk
     - 212.14 ps
     - 207.45 ps
     - 123.22 ps
     - 119.05 ps
   * - key outputs (61)
     - vclk
     - 204.28 ps
     - 203.88 ps
     - 125.21 ps
     - 125.59 ps
   * - AHB inputs and ``hrst_n`` (767)
     - hclk
     - 169.46 ps
     - 162.01 ps
     - 97.43 ps
     - 96.62 ps
   * - AHB outputs (500)
     - hclk
     - 169.54 ps
     - 162.72 ps
     - 97.41 ps
     - 96.96 ps

The port arcs themselves moved, because every path from a port to its
register is laid out anew. ``make views-diff BUILD=build/bejar_cvk_lp_c0``
compares C0's views with B1's at the index points a chip meets (transitions
up to 80 ps, loads up to 23 fF) and lists each arc that moved by more than
3 ps. The largest moves, by port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - At SS
     - At FF
   * - ``key_alpha``, ``key_shadow``, ``key_sof``, ``key_eol``
     - clock to output
     - 58 to 113 ps earlier
     - 17 to 81 ps earlier
   * - ``key_alpha``, ``key_eol``
     - output transition
     - 41 to 59 ps slower
     - 20 to 24 ps slower
   * - ``key_valid``, ``key_fg``
     - clock to output
     - within 8 ps
     - within 6 ps
   * - ``pix_rgb``
     - setup / hold
     - -44 to +33 / -30 to +39 ps
     - -27 to +22 / -20 to +23 ps
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``
     - setup / hold
     - -19 to +5 / +11 to +18 ps
     - -8 to +8 / -4 to +8 ps
   * - ``ahb_hwdata``, ``ahb_haddr``, ``ahb_hsize``, ``ahb_hwrite``
     - setup / hold
     - -110 to +89 / -67 to +43 ps
     - -58 to +44 / -26 to +19 ps
   * - ``ahb_hrdata``
     - clock to output
     - -84 to +97 ps
     - -30 to +55 ps
   * - ``scan_in``, ``scan_out``
     - setup, hold, clock to output
     - -132 to +51 ps
     - -53 to +25 ps

The key fields no longer pass a spare gate on the east strip, so they leave
C0 sooner than B1's but with a weaker final stage. Every arc stays within the
port budgets that sign-off checks (pixel inputs 365 ps, keys 410 ps, AHB
1.25 ns, each with a hold budget of 0 ps at the mean arrival). A chip that
timed a port against B1's views with less margin than these budgets must
time it again with C0's views. The hand-off timing check times C0's views
alone and compares them with sign-off.

Spares
~~~~~~

C0 holds the spare plan of B0 by the same scripts: 684 spares in 57 groups
and 57 tie cells, every standard cell within 15 um of a group centre (4.7 um
on average and 11.9 um at most on the routed revision). All 684 are free.
``runs/bejar_cvk_lp_c0_spares.tsv`` lists them as ``make spare-report``
writes them.

``make own-checks-lp-c0`` runs the hand-off timing check and the other own
checks on C0's views, the scan shift check with C0's chain table, the clock
arrival against B0, the hold buffer table, the key port paths and the port
arcs against B1.

Derivative with 32-bit lattice macros (release 1.7)
---------------------------------------------------

``bejar_cvk_m32`` is the revision C0 with each lattice bank in two
``fakeram7_256x32`` macros instead of one ``fakeram_256x64``, sixteen macros
in all. A lookup enables only the macro that holds its node (plan, section
"Lattice in 32-bit macros, derivative bejar_cvk_m32 (release 1.7)"). It has
C0's function, outline, ports, pins and pin order, which sign-off's frozen
check holds against C0's final layout, so it takes the slot of
``bejar_cvk_lp`` on the chip and a chip can place either cell there. Its
macros, cells, places, wires and clock tree are new. It is signed off as the
module ``bejar_cvk`` and handed over under the cell name ``bejar_cvk_m32``,
with the updated kit only.

.. list-table::
   :header-rows: 1

   * - Level
     - Design
     - Built by
     - Its views
   * - ``bejar_cvk_m32``
     - C0 with the lattice in 32-bit macros
     - ``make m32``
     - ``build/bejar_cvk_m32/views``

The views are a GDS, an abstract LEF, Liberty at SS, TT and FF, a netlist,
SPEF and one SDC for each mode, each carrying ``bejar_cvk_m32`` as its cell,
module or design name. The abstract has C0's outline and pins, so the chip's
floorplan and routing stay when it places the derivative. The Liberty, SPEF
and insertion delays are the derivative's own, and a chip takes them from its
views. Sign-off gives the derivative a worst setup slack of +24.1 ps at SS
and a worst hold slack of +11.6 ps at FF (run record r32, "Sign-off").

Macros in the GDS
~~~~~~~~~~~~~~~~~

The kit has no layout of ``fakeram7_256x32``, as it has none of
``fakeram_256x64``. The block's GDS therefore holds each lattice macro as
the pins of its LEF, and the chip's GDS merge must supply the layout of
``fakeram7_256x32`` beside that of ``fakeram_256x64``. Section "Estimates"
applies to the narrow macro as to the wide one. Its timing view is
typical-only and carries the 10% derate, and the parent should time its
paths with characterized views when these exist.

Scan
~~~~

The scan map is C0's (section "All-layer revision C0 (release 1.6)"), with
chain 6 on hclk and every chain at most 659 flip-flops long. The order within
each chain follows the derivative's placement, so test patterns are made
from its netlist.

Spares
~~~~~~

The derivative holds C0's spare plan in 63 groups of twelve spares with a
tie cell each, placed by the density of its own cells.
``runs/bejar_cvk_m32_spares.tsv`` lists the 756 spares as ``make
spare-report`` writes them, all free. One routed cell lies 20.0 um from the
nearest group centre, the others closer (mean 4.4 um).

Power
~~~~~

The kit's Liberty charges each macro its clock energy on every edge, enabled
or not, and sign-off adds 3 mW to each macro. A 32-bit macro therefore
counts about as much as a 64-bit one in sign-off's power figures, and the
block's power, and with it the supply current, nearly doubles against C0's.
The plan estimates about 103 mW against C0's 54.7 mW. Sign-off gives
103.4 mW at TT in the workload, 97.0 mW of it to the macros (r32), against
C0's 54.7 mW and 48.5 mW. At 0.7 V that is about 148 mA against C0's 78 mA.
A chip that places the derivative must rerun its share of the static drop
with this current, because the drop of its own grid adds to the block's.
Inside the block, each macro's M4 rails are joined by M5 straps at 1.35 um
pitch, against 2.7 um in C0, and the rest of the grid is C0's.

These figures do not show that a lookup reads half as many bits as in C0.
The plan gives the count of macro enables instead.

Port timing against C0
~~~~~~~~~~~~~~~~~~~~~~

The port arcs moved against C0's, because every path from a port to its
register is laid out anew, and no rule holds the clock arrival at the port
registers to C0's. ``make own-checks-m32`` runs ``make views-diff`` against
C0's views at the index points a chip meets and lists each arc that moved by
more than 3 ps. The largest moves, by port, against C0's views of release
1.8 (r32):

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Moved at SS
     - Moved at FF
   * - ``pix_*``
     - setup / hold
     - -48 to +33 / -24 to +47 ps
     - -31 to +21 / -17 to +30 ps
   * - ``ahb_*`` inputs and ``hrst_n``
     - setup / hold
     - -42 to +92 / -49 to +41 ps
     - -18 to +48 / -29 to +14 ps
   * - ``ahb_hrdata``
     - clock to output
     - -113 to +85 ps
     - -70 to +37 ps
   * - ``key_*``
     - clock to output
     - -6 to +117 ps
     - -8 to +66 ps
   * - ``scan_in``, ``scan_out``
     - setup, hold, clock to output
     - -99 to +89 ps
     - -52 to +48 ps

Of 953 tables, 706 moved by more than 3 ps at SS and 659 at FF.

Sign-off checks the port budgets on the derivative as on C0, but a chip that timed a port against C0's views
with less margin than these budgets must time it again with the derivative's
views.

``make own-checks-m32`` also runs the hand-off timing check and the other own
checks on the derivative's views, the derate check, the scan shift check
with C0's chain table, the macro enables on the final netlist, the lattice
bench, the equivalence of the derivative's RTL with C0's, the layout check
with its rule on channel supplies, the hold buffer table and the key port
paths, with their failing inputs.

Handshake mends (release 1.8)
-----------------------------

Release 1.8 mends the commit and sample handshakes in the RTL of the current
levels (plan, section "Handshake mends (release 1.8)"). Each keeps its cell
name and replaces the views of its earlier release:

.. list-table::
   :header-rows: 1

   * - Cell name
     - Level
     - How
     - Replaces
   * - ``bejar_cvk``
     - ``bejar_cvk_eco2``
     - functional ECO on the ECO database, as release 1.3
     - the views of release 1.3
   * - ``bejar_cvk_compact``
     - ``bejar_cvk_compact_eco``
     - functional ECO on the compact database, as release 1.3
     - the views of release 1.3
   * - ``bejar_cvk_fast``
     - ``bejar_cvk_fast``
     - new layout from synthesis, same outline, pins and grid
     - the views of release 1.2
   * - ``bejar_cvk_lp``
     - ``bejar_cvk_lp_c0``
     - functional ECO on C0's layout of release 1.6
     - the views of release 1.6
   * - ``bejar_cvk_m32``
     - ``bejar_cvk_m32``
     - functional ECO on its layout of release 1.7
     - the views of release 1.7

The views are written and named as before, in the same folders. The levels
that are not revised (``bejar_cvk``, ``bejar_cvk_eco``,
``bejar_cvk_compact``, ``bejar_cvk_lp``, B0 and B1) keep both faults: a start
of frame that arrives in the cycle in which the idle time runs out while a
commit waits can key its frame with a parameter written after the commit,
and an arm written while vclk still shows the previous sample's done and
followed by a stop of hclk is never reported done, which only a reset
clears. A chip that keeps one of them must avoid both cases in its
software: commit only while the keyer is stopped and set ``CTRL.ENABLE`` only
once ``COMMIT_PENDING`` has cleared, and keep hclk running from an arming
write until ``SAMPLE_DONE`` is set.

What differs from the views that each replaces:

- Function: the two cases above behave as the interface specification gives
  (sections "Commit" and "Backing sampler"). An arm written within about
  three hclk cycles of the previous sample's ``SAMPLE_DONE`` is passed to
  vclk only once hclk has seen vclk's done fall, so with hclk stopped right
  after such an arm the sample is taken after hclk runs again.
- Ports, pin shapes and order, outline and grid: unchanged at every level.
- ECO levels (eco2, compact_eco, C0, m32): the cells, places, wires and
  clock trees of the start database, with the mends' gates in free sites
  and the hold buffers that the ECO's repair added; the register
  ``u_sampler.done$_SDFFE_PP0P_`` is named ``u_sampler.done$_SDFF_PP0_``.
  Their Liberty, SPEF and insertion delays are those of the revised
  database.
- The fast grade: a new layout, whose cells, places, wires and clock trees
  are new, so every arc and the insertion delays are its own; a chip that
  timed a port of these views against release 1.2's with less margin than
  the port budgets must time it again.
