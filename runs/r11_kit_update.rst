r11: the kit update
===================

``make kit`` wrote the updated copy of the ASAP7 files into build/kit in
about 4 s, from the installed platform, which stays as it is. The query on
the Liberty of every threshold voltage found 89 cells to ban::

   banned by the kit update: 89 cells
     AOI222xp33_ASAP7_75t_L  AND-OR-INVERT  inputs 6  drive 0.33  !((A1 * A2) + (B1 * B2) + (C1 * C2))
     ...
     AOI333xp33_ASAP7_75t_L  AND-OR-INVERT  inputs 9  drive 0.33  !((A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2 * C3))

These are the 14 AND-OR-INVERT and OR-AND-INVERT cells of six or more
inputs in each of the RVT, LVT, SLVT and SRAM libraries (56), all at
sub-unit drive, and the 33 SLVT flip-flops, latches and clock gates. No
mixed form of the kit (A2O1A1I and the like) has six inputs. The query
agrees with a rule by cell name, which the check also applies. The table is
in doc/kit_update.rst.

The check compares the copy with the installed files layer by layer::

   OWN kit-check PASS 89 banned cells (56 AOI and OAI, 33 SLVT sequential),
   314 removals from 45 Liberty and 5 LEF copies, in the dont-use list and the
   reference; capacitance x1.10 M1-M4, x1.06 M5-M7, x1.00 M8-M9 in the rules
   and setRC, resistance unchanged; technology LEF holds no capacitance and is
   copied unchanged

and fails on a copy with M3's capacitance at x1.08 and a banned cell put
back (``make kit-check-bad``)::

   OWN kit-check FAIL 2 problems: banned cell AOI222xp33_ASAP7_75t_L left in
   lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib; rules M3 capacitance x1.080,
   expected x1.10

The technology LEF of the kit holds no capacitance, so it is copied
unchanged and the check says so. The wire averages of setRC, which the
flow's estimates read, take the capacitance-weighted mean of the router's
layers: x1.0806 for signals (M2 to M7) and x1.0711 for clocks (M4 to M7).

The frozen layout holds no banned instance::

   OWN kit-ban PASS 0 instances banned by the kit update, of 89 cells in its list

Not done: the Liberty of the SRAM threshold voltage is read for the query
only, since the flow reads none of it; its LEF is cleaned because sign-off
reads it.
