Bejar-CVK kit update
====================

The ECO of the frozen ``bejar_cvk`` block is implemented and judged with an
updated ASAP7 kit. The update bans a set of cells and raises the
wire capacitance of the lower and middle metal layers. It is applied at
build time by ``make kit``, which writes an updated copy of the kit files
that the flow and sign-off read to ``build/kit``. The installed platform
under ``$FLOW_HOME/platforms/asap7`` is never changed, and no kit file is
kept in the repository.

Files of the copy
-----------------

.. list-table::
   :header-rows: 1

   * - File in build/kit
     - Change
   * - ``lef/asap7_tech_1x_201209.lef``
     - copied unchanged, because it holds no capacitance
   * - ``lef/asap7sc7p5t_28_{R,L,SL,SRAM}_1x_220121a.lef``
     - banned macros removed
   * - ``lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_*.lib``
     - banned cells removed, written uncompressed
   * - ``lef/fakeram_256x64.lef``, ``lib/fakeram_256x64.lib``
     - copied unchanged
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance scaled by layer
   * - ``setRC.tcl``
     - layer and wire capacitance scaled
   * - ``dont_use.txt``
     - dont-use patterns of the banned cells, one a line
   * - ``banned.txt``
     - banned cells, one a line
   * - ``banned.json``
     - the query's result, from which the tables below are written

The Liberty copies are those that the flow reads, and the SRAM LEF is
copied because sign-off reads it with the other cell LEFs. A copy is
rewritten only when the update script or one of the installed files
changes. The run takes a few seconds.

Wire capacitance
----------------

Capacitance is raised by layer, and every resistance is kept.

.. list-table::
   :header-rows: 1

   * - Layers
     - Capacitance factor
   * - M1 to M4
     - 1.10
   * - M5 to M7
     - 1.06
   * - M8, M9 and Pad
     - 1.00

Capacitance is read from three files of the kit.

The extraction rules of OpenRCX are read by the final extraction, by the
hand-off views and by sign-off's extraction, where each corner of the ECO
configuration names the copy as its rules. Each ``DIST`` row holds distance, coupling capacitance,
fringe capacitance and resistance. In the ``OVER``, ``UNDER``,
``DIAGUNDER`` and ``OVER n UNDER m`` tables of ``Metal N`` the coupling and
fringe columns are multiplied by the factor of the Nth routing layer of the
technology LEF (``Metal 10`` is Pad), and the distance and resistance
columns are kept. The ``RESOVER`` tables hold two distances, a width and a
resistance, and are copied as they stand.

``setRC.tcl`` is read by placement, clock tree synthesis, routing and the
final stage for their parasitic estimates. Each ``set_layer_rc
-capacitance`` is multiplied by the factor of its layer, M1 included,
whose kit value is a placeholder of 1e-10. The ``set_wire_rc`` averages are
multiplied by the capacitance-weighted mean factor of the layers that the
router gives each kind of net, M2 to M7 for signals and M4 to M7 for
clocks.

.. list-table::
   :header-rows: 1

   * - Average
     - Layers
     - Kit capacitance, summed
     - Sum after the update
     - Factor
   * - ``-signal``
     - M2 to M7
     - 1.022700
     - 1.105179
     - 1.0806
   * - ``-clock``
     - M4 to M7
     - 0.684203
     - 0.732833
     - 1.0711

Note that clock tree synthesis and routing set the clock wire RC from M5
(``set_wire_rc -clock -layer M5``), which takes the factor of M5.

The technology LEF holds no ``CAPACITANCE`` or ``EDGECAPACITANCE``
statement, so it is copied unchanged. Were such statements present, the
update would scale each by the factor of its layer.

Banned cells
------------

The banned cells are found by a query on the Liberty of every threshold
voltage (RVT, LVT, SLVT and SRAM). The SRAM libraries are read for the
query alone, to clean the SRAM LEF. A cell is banned by either of two
rules.

An AND-OR-INVERT or OR-AND-INVERT cell of six or more inputs and a drive
below 1 is banned in every threshold voltage. Such a cell has one output,
whose function is the complement of a read-once expression of its inputs
that holds both AND and OR. The kit writes these functions as sums of
products of inverted inputs, so the script complements the truth table and
rebuilds the read-once expression from its prime implicants. The mixed
forms of the kit (A2O1A1I, A2O1A1O1I and O2A1O1I) match this form, but none
has more than five inputs. NAND, NOR, majority and XOR cells do not match
it. The drive is read from the name, after the last ``x``,
with ``p`` for the decimal point and a trailing letter suffix ignored
(``xp33`` is 0.33, ``x1p5`` is 1.5, ``x4DC`` is 4).

Every sequential cell of the SLVT libraries is banned. A cell is sequential
when it holds an ``ff``, ``ff_bank``, ``latch``, ``latch_bank`` or
``statetable`` group or a ``clock_gating_integrated_cell`` attribute, which
covers the flip-flops, scan flip-flops, latches and clock gates.

The query is run on each library on its own, and every corner and library
must agree on each cell. The update prints the list it finds.

``banned.txt`` names every banned cell. The own check ``kit-ban`` reads it
(``KIT_BANNED``) to count the banned instances of a netlist. ``dont_use.txt``
gives a pattern for each logic cell that is banned in every threshold
voltage (``AOI222xp33_ASAP7_75t_*``) and the full name of each SLVT
sequential cell. Note that the Liberty copies no longer hold these cells,
so a tool that reads only the copies warns that the patterns match
nothing. The list serves steps that read the installed kit.

Check
-----

``make kit-check`` compares the copy with the installed files before the
ECO and prints one line, ``OWN kit-check PASS`` or ``OWN kit-check FAIL``
with the problems found. The pass line is kept in ``build/kit/check.txt``,
on which the ECO stages depend. The check fails on any of the following.

* A capacitance ratio of the rules or of ``setRC.tcl`` differs from the
  table above by more than 1e-4 of its value, on any layer, or a
  ``set_wire_rc`` ratio differs from the weighted mean of its layers.
* A resistance, a distance, a ``RESOVER`` row or any line outside the
  tables has changed.
* The technology LEF, which holds no capacitance, differs from the
  installed one.
* A Liberty or LEF copy differs from the installed file less its banned
  cells, or a banned cell is left in it.
* The banned list differs from a new query, or the query disagrees with
  the cell names (AOI, OAI and the mixed forms at an ``xp`` drive with six
  inputs or more, and ``DFF``, ``SDF``, ``DHL``, ``DLL`` and ``ICG`` in
  SLVT).
* A banned cell is missing from the dont-use list, the list matches a cell
  that is not banned, or the tables below differ from the banned list.

``make kit-check-bad`` damages a copy, with M3 scaled by 1.08 in the rules
and ``AOI222xp33_ASAP7_75t_L`` put back into one Liberty copy, and must see
the check fail and name both.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``kit``
     - writes the copy to ``build/kit``
   * - ``kit-check``
     - checks the copy
   * - ``kit-check-bad``
     - checks a damaged copy, which must fail
   * - ``kit-doc``
     - rewrites the tables below from the query

.. The tables below are generated by make kit-doc from the kit update's query. Don't edit them.

Banned logic cells
------------------

14 cells in 56 threshold voltage versions.

==========  =============  ======  =====  ===========  =======================================================
Cell        Kind           Inputs  Drive  Vt           Function
==========  =============  ======  =====  ===========  =======================================================
AOI222xp33  AND-OR-INVERT  6       0.33   R L SL SRAM  ``!((A1 * A2) + (B1 * B2) + (C1 * C2))``
AOI321xp33  AND-OR-INVERT  6       0.33   R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2) + C)``
AOI322xp5   AND-OR-INVERT  7       0.5    R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2) + (C1 * C2))``
AOI331xp33  AND-OR-INVERT  7       0.33   R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2 * B3) + C1)``
AOI332xp33  AND-OR-INVERT  8       0.33   R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2))``
AOI333xp33  AND-OR-INVERT  9       0.33   R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2 * C3))``
AOI33xp33   AND-OR-INVERT  6       0.33   R L SL SRAM  ``!((A1 * A2 * A3) + (B1 * B2 * B3))``
OAI222xp33  OR-AND-INVERT  6       0.33   R L SL SRAM  ``!((A1 + A2) * (B1 + B2) * (C1 + C2))``
OAI321xp33  OR-AND-INVERT  6       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2) * C)``
OAI322xp33  OR-AND-INVERT  7       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2) * (C1 + C2))``
OAI331xp33  OR-AND-INVERT  7       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2 + B3) * C1)``
OAI332xp33  OR-AND-INVERT  8       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2 + B3) * (C1 + C2))``
OAI333xp33  OR-AND-INVERT  9       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2 + B3) * (C1 + C2 + C3))``
OAI33xp33   OR-AND-INVERT  6       0.33   R L SL SRAM  ``!((A1 + A2 + A3) * (B1 + B2 + B3))``
==========  =============  ======  =====  ===========  =======================================================

Banned sequential cells
-----------------------

33 cells.

===========  ==========  ======  =====  ==
Cell         Kind        Inputs  Drive  Vt
===========  ==========  ======  =====  ==
DFFASRHQNx1  flip-flop   4       1      SL
DFFHQNx1     flip-flop   2       1      SL
DFFHQNx2     flip-flop   2       2      SL
DFFHQNx3     flip-flop   2       3      SL
DFFHQx4      flip-flop   2       4      SL
DFFLQNx1     flip-flop   2       1      SL
DFFLQNx2     flip-flop   2       2      SL
DFFLQNx3     flip-flop   2       3      SL
DFFLQx4      flip-flop   2       4      SL
DHLx1        latch       2       1      SL
DHLx2        latch       2       2      SL
DHLx3        latch       2       3      SL
DLLx1        latch       2       1      SL
DLLx2        latch       2       2      SL
DLLx3        latch       2       3      SL
ICGx1        clock gate  3       1      SL
ICGx2        clock gate  3       2      SL
ICGx2p67DC   clock gate  3       2.67   SL
ICGx3        clock gate  3       3      SL
ICGx4DC      clock gate  3       4      SL
ICGx4        clock gate  3       4      SL
ICGx5        clock gate  3       5      SL
ICGx5p33DC   clock gate  3       5.33   SL
ICGx6p67DC   clock gate  3       6.67   SL
ICGx8DC      clock gate  3       8      SL
SDFHx1       flip-flop   4       1      SL
SDFHx2       flip-flop   4       2      SL
SDFHx3       flip-flop   4       3      SL
SDFHx4       flip-flop   4       4      SL
SDFLx1       flip-flop   4       1      SL
SDFLx2       flip-flop   4       2      SL
SDFLx3       flip-flop   4       3      SL
SDFLx4       flip-flop   4       4      SL
===========  ==========  ======  =====  ==
