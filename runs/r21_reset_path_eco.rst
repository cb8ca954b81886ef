r21: the reset path ECO on the ECO and compact databases
========================================================

The patched RTL (``eco/hrst_path.patch``) was synthesized on the updated kit
at the standard grade with ``HRST_BUDGET = ahb`` and copied into the routed
ECO database (``bejar_cvk_eco2``) and the routed compact database
(``bejar_cvk_compact_eco``) by the stages of ``flow/feco.mk``, in the
working tree, on 8 threads. The figures below are from the last run of each
stage, at commit f16238a for the layouts (the commits after it changed no
input of them); the attempts that failed are listed after them.

Synthesis of the patched RTL
----------------------------

26,906 cells (26,898 standard cells and 8 macros), 5,069 flip-flops, 3 clock
gates, 27.3% SLVT, 0 banned, the same for both revisions (one netlist in
each level's folder).

Cones
-----

Stage 1_cones compared 5,765 points of each start database with the patched
netlist (register, clock-gate and macro data inputs by instance name, output
ports by name) on 16,384 patterns, and proved the rest equal with ABC's
``cec`` (17 s and 14 s)::

   points: 5765 compared; 0 pins of the start database that the patched netlist lacks (scan and repair) left out
   patterns: 16384; points whose patterns differ: 6
   proof: 5759 points proved equal, 0 more found different
   changed: port:ahb_hrdata[10]
   changed: port:ahb_hrdata[11]
   changed: port:ahb_hrdata[8]
   changed: port:ahb_hrdata[9]
   changed: port:ahb_hreadyout
   changed: port:ahb_hresp
   changed points as eco/hrst_path.points lists them
   cone: 1 reused nets not equal to their patched nets, copied instead
   cone: 22 cells copied, 62 nets of the start database reused (62 proved equal, the rest registers and ports), 6 pins rewired

Both databases gave the same six points. No register's next state changed,
since every hclk register takes ``hrst_n`` as a synchronous reset, and the
mask differs only while ``hrst_n`` is low. One net that the patterns had
matched was proved different by ``cec`` and copied instead of reused; that
is the case that the review's finding G1 foresaw. Each changed output is
rewired at the input of its output buffer, so the port's driver stays.

Stage 2_edit then removed the start gates left driving nothing (30 in the
ECO database, 27 in the compact one) and legalized the 22 new gates with
every start instance locked; no start instance moved. Stage 2_verify proved
the edited database equal to the patched netlist at all 5,765 points::

   PASS feco verify: all 5765 points equal to the patched netlist, proved

Repair, route and sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bejar_cvk_eco2``
     - ``bejar_cvk_compact_eco``
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 247, 30, 0, 0
     - 26, 27, 0, 0
   * - of the added: cone, hold buffers, repair
     - 22, 222 (191 before routing, 31 on the extracted wires), 3
     - 22, 4 (on the extracted wires), 0
   * - nets rerouted
     - 591
     - 142
   * - router's violations, DRC, limits
     - 0, 0, 0
     - 0, 0, 0
   * - setup at SS (sign-off)
     - +25.7 ps (start: +25.7 ps)
     - +25.9 ps (start: +25.9 ps)
   * - hold at FF (sign-off)
     - +11.7 ps (start: +9.7 ps)
     - +11.9 ps (start: +11.3 ps)
   * - ``hrst_n`` setup at 1.25 ns, before (start database)
     - -170.7 ps, 6 failing ends (the six AHB outputs)
     - -166.4 ps, 6 failing ends
   * - ``hrst_n`` setup at 1.25 ns, after
     - +416.4 ps, 0 failing, 1,093 ends, all registers
     - +488.0 ps, 0 failing, 1,093 ends, all registers
   * - ``hrst_n`` hold at 1.25 ns, after
     - +131.7 ps
     - +95.0 ps
   * - SLVT share
     - 19.1%
     - 19.0%
   * - IR drop (est.)
     - 1.32%
     - 1.23%
   * - power in the workload, TT (est.)
     - 55.42 mW
     - 55.44 mW
   * - coverage, lines and branches
     - 99.8%, 98.6%
     - 99.8%, 98.6%
   * - mutants, all and control
     - 29 of 30, 20 of 20 (survivor 30)
     - 29 of 30, 20 of 20 (survivor 30)

The ``hrst_n`` rows come from ``make feco-hrst`` (``scripts/hrst_budget.tcl``
at SS with the flow's extraction of each final DEF); r18 read -170.3 and
-165.7 ps on the start databases with sign-off's extraction.

Sign-off (``signoff run signoff/LEVEL.toml -j 7 --record``)::

   SIGNOFF PASS bejar_cvk_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bejar_cvk_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and clock tree
(``0 changes`` each) on both. Equivalence of the final netlist with the
patched netlist (equiv) and with the patched RTL (rtl) passed on both; rtl
notes that 395 of 15,903 compare points rest on random cycles, as on the
released levels.

Attempts that failed
--------------------

1. ``bejar_cvk_eco2``, first final stage: 2 slew violations after routing
   (``feco_1/B`` 385 ps, limit 320), on a full adder's ``SN`` output that now
   drove a new AND2 30 um away; the global route's estimate had shown none.
   Fix: the new gates are placed at the centre of their inputs' drivers and
   their outputs' loads only, and the repair stage extracts the routed
   wires and puts a buffer beside such a driver. The compact database did
   not show it.
2. ``bejar_cvk_eco2``, first sign-off: routing failed on 19 nets above M7
   (``_05596_`` on M8 and 18 more): the repair stage had routed without the
   layout flow's layer range. Fix: ``set_routing_layers -signal M2-M7
   -clock M4-M7`` as in the flow. Every other check passed in that run.
3. ``bejar_cvk_eco2``, hold: the kit ECO's 10 ps aim, judged on the global
   route's estimate, left +9.67 ps at sign-off; 11 ps on the estimate left
   +9.72 ps, and 11 ps on the extracted wires +9.86 ps, the flow reading
   the worst end (``u_queue.entry[350]/SI``) 1.3 ps above sign-off. Fix:
   12.5 ps for unchanged ends on the extracted wires: +11.65 ps.

Own checks
----------

``make own-checks-eco2`` and ``make own-checks-compact-eco`` in the working
tree, against these sign-off reports, passed all nine checks of each
revision: scan shift through all eight chains and unknowns after reset on
the final netlists, SLVT share, idle power (13.1% and 12.8%), outline, no
banned instance, hand-off timing, the unchanged share (99.90% against the
ECO database and 99.90% against the frozen one; 99.91% against the compact
database) and the compact revision's renamed GDS. The clean run r22 gave the
same lines.
