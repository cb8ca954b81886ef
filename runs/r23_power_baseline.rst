r23: power baseline of the compact revision before the idle power work
=======================================================================

The standard-cell power of the routed ``bejar_cvk_compact_eco`` database of
release 1.3 was broken down by group, clock domain, unit and hclk register
group in the two windows of the idle power check, as the baseline for the
idle power work. The run is at commit 538a813 with
``scripts/power_breakdown.tcl``, the ``power-breakdown`` target and the level
targets of the idle power check uncommitted in the working tree, on 4
threads. Nothing in the layout changed.

Method
------

The breakdown reads what the check reads: the final DEF with its extracted
SPEF, the TT libraries of the updated kit, the SDC in func mode with
``HRST_BUDGET = ahb``, and the check's dumps of the locked testbench on the
final netlist (idle from 11,848 ns, full load from 11,857 ns, 2,957 ns each).
The power of each of the 70,098 standard cells comes from
``report_power -instances``, and the 8 macros are left out. Every line of that
report was parsed, every instance had a figure, and the parts of each
breakdown add up to its total.

The clock trace from the vclk and hclk ports through buffers, inverters and
the three clock gates reached exactly the pins that STA puts in the clock
network, and exactly the 3,960 vclk sinks (the 8 macros among them) and the
1,117 hclk registers that ``all_registers -clock`` gives. The registers, the
clock tree and the combinational cells agree with STA's Sequential, Clock and
Combinational groups. The 39,326 fill, tap and decap cells have no outputs,
so STA counts them in its Clock group, and they draw nothing.

A combinational cell takes the clocks of the register and macro inputs that
it reaches backward. Cells that reach only output ports are "ports", and
cells that reach only scan inputs (SI, SE) are "scan", mostly hold buffers
of the scan path and the scan enable tree. A clock-tree cell goes to the unit
of most of the registers it clocks, and a combinational cell to the unit of
its nearest loads (most load pins at the first depth at which the backward
walk reaches it, ties to the unit first by name).

Commands and lines
------------------

The check was run first, then the breakdown on its dumps (1 min 31 s)::

   make own-idle-power BUILD=build/bejar_cvk_compact_eco NUM_CORES=4
   make power-breakdown BUILD=build/bejar_cvk_compact_eco NUM_CORES=4

   OWN idle-power PASS idle 1.854 mW, full load 14.535 mW of standard cells, 12.8% (limit 15%), typical corner, vclk 909 ps, extracted parasitics
   hclk flops as the plan counts them: queue entries 600, staged parameters 336, sampler rectangle 48, lattice staging 75, all 1117
   the idle power check's standard-cell figures (Total less Macro and Pad): idle 1.854 mW, full load 14.535 mW

The totals are the check's 1.854 mW idle and 14.535 mW at full load. The
instances add up to 1.8540 mW and 14.5348 mW. STA's own Sequential, Clock and
Combinational groups add up to the same 14.5348 mW at full load, 0.0003 mW
(0.002%) above its Total less Macro, which is the figure that the check takes.
The full tables are in ``breakdown.txt`` and the figures of each instance in
``instances.tsv``, both in ``build/bejar_cvk_compact_eco/own/power-breakdown``.

Results
-------

All power is in mW at the typical corner.

By group:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Full load
     - Full-load leakage
     - Idle share
   * - registers
     - 5,069
     - 1.009
     - 0.008
     - 0.015
     - 1.031
     - 7.371
     - 0.013
     - 14.0%
   * - clock tree
     - 234
     - 0.231
     - 0.374
     - 0.001
     - 0.606
     - 3.276
     - 0.001
     - 18.5%
   * - combinational
     - 25,469
     - 0.058
     - 0.081
     - 0.078
     - 0.217
     - 3.888
     - 0.062
     - 5.6%
   * - fill, tap, decap
     - 39,326
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - n/a
   * - standard cells
     - 70,098
     - 1.297
     - 0.463
     - 0.094
     - 1.854
     - 14.535
     - 0.076
     - 12.8%

By clock domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Cells
     - Idle registers
     - Idle clock tree
     - Idle combinational
     - Idle total
     - Full load
   * - vclk
     - 23,934
     - 0.466
     - 0.356
     - 0.183
     - 1.004
     - 13.349
   * - hclk
     - 3,444
     - 0.566
     - 0.250
     - 0.021
     - 0.836
     - 0.826
   * - both
     - 415
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ports
     - 647
     - 0.000
     - 0.000
     - 0.011
     - 0.011
     - 0.083
   * - scan
     - 2,332
     - 0.000
     - 0.000
     - 0.003
     - 0.003
     - 0.277

By unit, in order of idle power (the fill, tap and decap cells left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Idle registers
     - Idle clock tree
     - Idle combinational
     - Idle total
     - Full load
   * - ``u_queue``
     - 2,096
     - 0.330
     - 0.158
     - 0.010
     - 0.498
     - 0.498
   * - ``u_ahb_regs``
     - 1,716
     - 0.258
     - 0.100
     - 0.011
     - 0.370
     - 0.359
   * - ``u_lattice``
     - 881
     - 0.088
     - 0.111
     - 0.037
     - 0.236
     - 0.974
   * - ``u_clock_ctrl``
     - 500
     - 0.134
     - 0.095
     - 0.002
     - 0.231
     - 0.228
   * - ``u_interp``
     - 5,901
     - 0.114
     - 0.083
     - 0.022
     - 0.218
     - 2.054
   * - ``u_lattice_index``
     - 843
     - 0.085
     - 0.041
     - 0.014
     - 0.140
     - 0.562
   * - ``u_pixel_in``
     - 204
     - 0.007
     - 0.000
     - 0.053
     - 0.060
     - 0.159
   * - ``u_matrix``
     - 3,918
     - 0.001
     - 0.000
     - 0.028
     - 0.029
     - 2.194
   * - ``u_cordic``
     - 4,201
     - 0.002
     - 0.007
     - 0.013
     - 0.022
     - 2.062
   * - ``u_fg_delay``
     - 1,631
     - 0.002
     - 0.012
     - 0.000
     - 0.014
     - 2.281
   * - (ports)
     - 647
     - 0.000
     - 0.000
     - 0.011
     - 0.011
     - 0.083
   * - ``u_cluster``
     - 2,174
     - 0.001
     - 0.000
     - 0.009
     - 0.010
     - 0.951
   * - ``u_reset_sync``
     - 11
     - 0.007
     - 0.000
     - 0.000
     - 0.007
     - 0.007
   * - ``u_output``
     - 2,364
     - 0.001
     - 0.000
     - 0.002
     - 0.004
     - 1.324
   * - (scan)
     - 2,332
     - 0.000
     - 0.000
     - 0.003
     - 0.003
     - 0.277
   * - ``u_sampler``
     - 1,353
     - 0.001
     - 0.000
     - 0.001
     - 0.002
     - 0.522

The hclk registers by group, against the flop counts of the plan:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Plan
     - Idle internal
     - Idle total
     - Full load
   * - queue entries
     - 600
     - 600
     - 0.297
     - 0.299
     - 0.308
   * - staged parameters
     - 336
     - 336
     - 0.172
     - 0.172
     - 0.172
   * - sampler rectangle
     - 48
     - 48
     - 0.025
     - 0.025
     - 0.025
   * - lattice staging
     - 75
     - 75
     - 0.038
     - 0.039
     - 0.038
   * - other hclk registers
     - 58
     - n/a
     - 0.030
     - 0.030
     - 0.030
   * - all hclk registers
     - 1,117
     - 1,117
     - 0.562
     - 0.566
     - 0.573

What takes the idle power
-------------------------

The hclk domain takes 0.836 mW, 45% of the idle power, and draws 0.826 mW
at full load as well, since hclk runs whether or not the keyer does. Its
1,117 registers take 0.566 mW, almost all of it internal power at their clock
pins (their data switching is 0.001 mW), and its clock tree 0.250 mW. The
600 queue entries alone take 0.299 mW and the 336 staged parameter flops
0.172 mW.

On the vclk side, the lattice branch is open for part of the idle window,
because the window holds six rounds of 16 lattice writes, and the lattice gate
opens while a queue entry is pending. Its clock tree (including the inverter
ahead of the macros) takes 0.229 mW, and the registers of ``u_lattice``,
``u_lattice_index`` and ``u_interp`` 0.287 mW. The always-on branch takes
0.126 mW in its clock tree and 0.134 mW in the 94 registers of
``u_clock_ctrl``. The pixel inputs keep toggling while the keyer is stopped,
so the combinational cells of ``u_pixel_in`` take 0.053 mW.

The conversion and output gates stay closed. Their trees take 0.001 mW
against 1.941 mW at full load, and ``u_matrix``, ``u_cordic``,
``u_fg_delay``, ``u_cluster``, ``u_output`` and ``u_sampler`` together take
0.081 mW, 0.063 mW of it leakage, against 9.334 mW at full load. Leakage of
all standard cells is 0.094 mW.

Level targets of the idle power check
-------------------------------------

The check now takes ``IDLE_MAX_PCT`` (15 when empty), ``IDLE_MAX_MW`` and
``WORKLOAD_MAX_MW`` from make. With none set, its line on this database is
the one above, unchanged, and ``make own-selftest-idle-power`` still fails on
the workload's activity given as the idle one (100.0%). On the same dumps,
``IDLE_MAX_MW=1.5`` failed with ``idle 1.854 mW (limit 1.5 mW)``,
``IDLE_MAX_PCT=10`` failed with ``12.8% (limit 10%)``, ``IDLE_MAX_MW=2
WORKLOAD_MAX_MW=20`` passed, and ``IDLE_MAX_PCT=abc`` could not run.

Not checked
-----------

The breakdown is a measurement without a selftest. It was seen to stop
without a report on a missing dump, a missing SPEF, a report line that does
not parse (a name split in two, a NaN), an instance missing from the report
and parts 2.5% off their total, but these were made by hand and are not kept
as tests. The unit rule gives logic shared between units to one unit only.
The breakdown does not check that the two windows are equally long, which
the check does.
