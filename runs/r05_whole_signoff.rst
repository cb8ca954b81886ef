r05: whole sign-off of the first full pass
==========================================

``make signoff`` at commit 5a87fb3 rebuilt the design from the RTL to GDS and
the hand-off views in about 80 s on 8 threads, then ran ``signoff run`` with
every group in both modes at SS, TT and FF (about 11 minutes) and the
project's own checks. The verdict was SIGNOFF FAIL with 28 checks passed and
one failed::

   ERROR record  runs/signoff.csv has no row for bejar_cvk: run once with
                 --record, and commit it

Every other check passed: function (bench, coverage, mutants, gatesim),
logic (size, equiv, rtl, structure, crossings), layout (placement, macros,
grid, routing, power, ir), decks (drc, lvs), timing (corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions) and goals. frozen,
antenna, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +28.2 ps (func, SS); +79.7 ps at TT, +93.5 ps at FF
   * - hold slack
     - +7.3 ps (func and shift, FF)
   * - scan shift setup at SS
     - +225.5 ps
   * - clock skew, port skew, clock slew at TT
     - 13.1 ps, 6.6 ps, 27.3 ps
   * - placed cells, synthesized cells
     - 29,558, 26,870
   * - core, utilization
     - 17,884.8 um2, 57.3%
   * - wire length, vias
     - 182,047 um, 279,191
   * - DRC, router violations
     - 0 and 0 (42 of 208 windows; 20,130 markers of stock rules)
   * - power, of it macros (est.)
     - 55.4 mW, 48.5 mW
   * - IR drop (est.)
     - 1.32%, 9.3 mV
   * - coverage
     - 99.5% of lines, 98.2% of branches
   * - mutants
     - 86.7% of all, 95.0% in control

The project's own checks::

   OWN scan-shift PASS 8 chains of 564 to 1117 flops hold all 5066 scan flops and shift without a mismatch
   OWN x-after-reset PASS key_valid, ahb_hreadyout and ahb_hresp known for 500 vclk cycles after minimum-length resets
   OWN slvt-share PASS SLVT 19.3% of 29558 standard cells, limit 32%
   OWN idle-power PASS idle 1.863 mW, full load 14.221 mW of standard cells, 13.1% (limit 15%), typical corner, extracted parasitics
   OWN outline PASS die 151.686 x 121.770 um, 1.2457:1 (1.25:1 within 1%); 53.0% utilization at floorplan
   OWN kit-ban PASS 0 instances banned by the kit update

At the placed stage, before the clock tree, the idle-power check read 16.9%.
The clock tree adds more power to the gated branches at full load than to the
always-on branch and hclk at idle, so the ratio fell to 13.1% on the routed
layout, and the RTL was not changed for it. Clock gating of the hclk register
file by synthesis was tried on the way: it gated only 121 register bits,
because the enables of the parameter words and queue entries lie on paths
that the crossing bounds constrain, and was not kept.

Five mutants survived, within the bars::

   survivor 0: rtl/cvk_sync.sv:12: u_ahb_regs.hrst_n stuck at 1 in 'if (clear) begin' (u_ahb_regs.u_sync_sample_done)
   survivor 7: rtl/cvk_clock_ctrl.sv:139: 'tag_in || load_all' stuck at 1 as the condition of 'idle_limit <= idle_cycles;'
   survivor 15: rtl/cvk_reset_sync.sv:14: u_reset_sync.async_q0 is never reset
   survivor 30: rtl/cvk_sync.sv:12: bit 0 of a constant inverted in 'if (clear) begin' (u_clock_ctrl.u_sync_arm)
   survivor 107: rtl/cvk_lattice_queue.sv:52: a write enable bit of u_queue.entry stuck at 1

The rtl check noted that 395 of 15,903 compare points, in the cluster
distance, rest on 20,000 random cycles rather than a proof. The lattice
read's slack uses the macro's typical-only view with a 10% derate, so it is an
estimate.

``make own-checks-selftest`` ran each own check on its bad input from
tests/cases/ on the same layout, and each failed as it should::

   OWN scan-shift FAIL mismatches at scan_out on chain 7 (587 of 1150 bits)
   OWN x-after-reset FAIL unknown after reset: key_valid from 5.001 ns
   OWN slvt-share FAIL SLVT 61.4% of 29558 standard cells, limit 32%
   OWN idle-power FAIL idle 14.221 mW, full load 14.221 mW of standard cells, 100.0% (limit 15%)
   OWN outline FAIL aspect ratio off: die 159.270 x 121.770 um, 1.3080:1
   OWN kit-ban FAIL 2 instances banned by the kit update
