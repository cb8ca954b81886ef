r10: sign-off at the new lock, resets from a random start
=========================================================

The locked limits gained the outline as a goal (die area at most
18,471 um2) and a cell ceiling of 60,000. The floorplan stage now takes the
frozen die and core as numbers, and a rebuild gave a final DEF equal byte
for byte to the one before.

Random start
------------

The bench's ``resets`` run, started from Verilator's random register values
(``+verilator+rand+reset+2``, seeds 1 to 4), stopped at 0 ns::

   %Error: cvk_clock_ctrl.sv:336: Assertion failed in bejar_cvk_tb.dut.u_clock_ctrl

The RTL assertions judged handshake state that no reset had set yet, since
the synchronized reset itself starts at a random value. Each module with
assertions now keeps a simulation-only flag that is set at the first clock
edge that sees its reset or clear, and its assertions are disabled until
then (commit aa5a789). The flag and the assertions stand under
``ifndef SYNTHESIS``, so the synthesized netlist is byte for byte the one
before. Nothing else in rtl/ changed.

A plusarg ``+power_on=minimum`` makes the power-on reset of the run
minimum-length from the random start: both resets together (seed 3), hrst_n
then vrst_n (seeds 1 and 4) or vrst_n then hrst_n (seed 2), each at its
minimum length, then a queue write in the first cycle and a read back of
every register. The rest of the run applies the resets alone and together at
their minimum lengths with an access in the first cycle, as before. The four
runs stand in an extra bench of the sign-off configuration, so that bench,
coverage and mutants run them, and CI with them::

   test=resets,power_on=minimum,verilator+rand+reset+2,verilator+seed+1,seed=1: BENCH PASS
   test=resets,power_on=minimum,verilator+rand+reset+2,verilator+seed+2,seed=2: BENCH PASS
   test=resets,power_on=minimum,verilator+rand+reset+2,verilator+seed+3,seed=3: BENCH PASS
   test=resets,power_on=minimum,verilator+rand+reset+2,verilator+seed+4,seed=4: BENCH PASS

The sign-off command puts its own ``+verilator+seed+1`` ahead of the
plusargs, and Verilator takes the last one, so the four runs start from four
different states. No random start showed a state that a minimum-length reset
leaves uncleared. As a probe, a copy of the RTL without the reset of
``PARAM_ERROR`` failed all four random-start runs
(``STATUS PARAM_ERROR is 1, expected 0``) and passed the zero-start
``resets`` run, which never resets with that flag set.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 818d46c,
with an empty HOME, on 8 threads, took 15 min 49 s::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bejar_cvk: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 19.3% of 29558 standard cells, limit 32%
   OWN idle-power PASS idle 1.863 mW, full load 14.221 mW of standard cells, 13.1% (limit 15%)
   OWN outline PASS die 151.686 x 121.770 um, 1.2457:1 (1.25:1 within 1%); 53.0% utilization at floorplan
   OWN kit-ban PASS 0 instances banned by the kit update

The lock check had nothing to compare in the clone, which lies outside the
project's own folder; ``signoff lock`` in the project's checkout passes. The
recorded figures equal those of r07, so runs/signoff.csv is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (e54c346)
     - r10 (818d46c)
   * - setup slack, SS
     - +28.2 ps
     - +28.2 ps
   * - hold slack, FF
     - +7.3 ps
     - +7.3 ps
   * - die area
     - 18,470.8 um2 (no limit)
     - 18,470.8 um2 (limit 18,471)
   * - placed cells
     - 29,558
     - 29,558
   * - coverage, lines and branches
     - 99.5%, 98.2%
     - 99.8%, 98.6%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - IR drop
     - 1.32% (est.)
     - 1.32% (est.)
   * - bench runs
     - 12
     - 12 and 4 from a random start

Not run: DRC outside the 42 of 208 windows that sign-off draws; the lock
check inside the clone.
