r32: handshake mends of release 1.8
===================================

Release 1.8 mends two faults in the commit and sample handshakes (plan,
section "Handshake mends (release 1.8)") in the five current levels, and
makes each again: the fast grade by a new layout, eco2, compact_eco, C0 and
the derivative with 32-bit macros by the functional ECO's stages on their
routed databases. The runs were made in the project's tree on 8 threads a
run, the levels' builds and sign-offs two or three side by side, from
commits 168d6be to 798627d; the figures below come from the last run of
each level at that commit.

The faults and the mends
------------------------

Commit race (``cvk_clock_ctrl``): ``run_copy`` and ``tag_in`` could be 1 in
the same cycle, when a start of frame arrived in the cycle in which the idle
time ran out while a commit waited, or when the synchronized request arrived
in the cycle of a start of frame with the keyer idle and empty. ``load_all``
then gave ``load_done`` at once, the commit was acknowledged two cycles
after the start of frame, and ``cvk_output`` copied the backing colour again
when the tagged pixel reached it, from words the host could rewrite by then.
Mend: no ``run_copy`` in a cycle that accepts a start of frame.

Sample re-arm (``cvk_ahb_regs``, ``cvk_sampler``): hclk took done only after
seeing the synchronized done low after the arm, and vclk's done fell only at
the new sample's start and rose at its end, so with hclk stopped through
that window the sample was never reported done. The same cause hid a second
case, an arm written while vclk is stopped just after the previous done was
taken: vclk never saw the arm fall. Mend: vclk's done holds only while it
sees the arm; hclk raises the arm request (``done_low_seen``, port
``arm_request``) only once it has seen done low with the request down, and
takes done only while the request is up.

Directed benches at the ports
-----------------------------

``make commit-race`` (``tests/cases/commit_race_tb.sv``) and ``make
sample-rearm`` (``tests/cases/sample_rearm_tb.sv``), 5.7 s for all twelve
runs. On the RTL without the mends (``commit-race-bad``,
``sample-rearm-bad``, the patched RTL of the standard grade and B1's RTL)::

   key mismatch: IDLE_CYCLES 98, 98 empty cycles, the first frame after the commit pixel 3 rgb 6885c04a0: key_fg 0005543e0 ..., the committed set gives key_fg 5675543e0 ..., as the committed set with the later BACK_R write 0xc08 does
   early commit acknowledge: IDLE_CYCLES 98, 98 empty cycles, COMMIT_PENDING had cleared by vclk edge 2086, 13 edges after the tagged start of frame, ...; the output unit loads at edge 2096
   COMMIT RACE FAIL (37 failures)
   done missing: hclk stopped at the arm's last edge, STATUS 00000880 for 40 hclk cycles of polling
   SAMPLE REARM FAIL (10 of 12 trials)

The 97 and 99 empty-cycle trials and those with 31 and 33 cycles at
``IDLE_CYCLES`` 0 pass on that RTL, as the fault predicts. On the mended RTL
of both grades and of the derivative with 32-bit macros::

   COMMIT RACE: IDLE_CYCLES 98: 3 trials, 2 tagged (acknowledge 41 to 42 edges after the start of frame), 1 loaded at once, 870 keys, 0 failures; IDLE_CYCLES 0: 3 trials, 2 tagged (47 to 48), 1 loaded at once, 870 keys, 0 failures; ENABLE and COMMIT back to back: 5 trials, 1 landed on the synchronized request, 1 tagged, 350 keys, 0 failures; 2090 keys checked, 0 failures
   SAMPLE REARM: 12 trials, 0 failed; done 3 to 3 hclk cycles after hclk ran again; arm at once after the done: sampled while hclk was stopped 4, after it ran again 2; 0 hclk resets to clear a stuck arm; 0 failures

An arm written within about three hclk cycles of the done waits until hclk
has seen vclk's done fall; with hclk stopped at once after it, the sample
was taken after hclk ran again (2 of the 6 phases, SAMPLE_DONE 82 hclk
cycles after the restart, with that sample's results).

The reset cycle, crossing clear and queue wrap reset benches passed on the
seven RTL sets (released, patched, lp, B1, mended, C0 mended, m32) with
their failing inputs failing (22 s for all).

Sign-off's mutant run on the mended RTL leaves mutant 0 alive at all five
levels: the clear of ``u_ahb_regs.u_sync_sample_done`` cut. With the mends
no port shows it. ``make status-sync-reset`` (``tests/cases/status_sync_reset_tb.sv``)
checks the three hclk synchronizers of vclk status after each hclk edge with
``hrst_n`` low while their sources are 1 (34 clear edges a set; done checked
with its source at 1 8 times on the mended sets, 12 on the others); with the
done synchronizer's clear cut::

   not cleared by hrst_n: dut.u_ahb_regs.u_sync_sample_done reads sync_q1 1 sync_q2 1 at 524.050 ns, one hclk edge after a clear with its source at 1
   STATUS SYNC RESET FAIL

C0 by a new layout: tried, not kept
-----------------------------------

C0 synthesized from its mended RTL and laid out with the flow of release
1.6 (B0's seeds, SLVT hclk trunk) signed off in timing but failed its
drop-in rule against B0 (``make clock-arrival-dropin``)::

   ahb_input    SS     hclk    767/767    169.46    147.68     -21.78    -10 to +10 ps  fail
   ahb_output   SS     hclk    500/500    169.54    146.50     -23.04    -10 to +10 ps  fail
   ahb_input    FF     hclk    767/767     97.43     88.27      -9.16      -10 to 0 ps  pass

Its hclk tree came out shallower: leaves at depth 2 to 4 from the port, 13
of them, the root driving three leaf buffers that the SLVT trunk swap then
also sped up, against leaves at depth 4 and 6 in C0's layout of release 1.6
(24 in B0). The new netlist's placement of the unseeded cells differs, and
with it the tree. C0 is therefore the ECO's stages on its release 1.6
layout, which keeps the tree: the drop-in table of the kept C0 is within
0.2 ps of release 1.6's (AHB inputs -7.45 ps at SS, -0.81 ps at FF).

The seeded placement first stopped on the new netlist
(``FLW-0042 ... u_sampler.done$_SDFF_PP0_``): synthesis names a register by
its inferred kind too, and the done became a plain register with a reset.
The seeds and the ECO's cone copy now match registers by name without that
suffix.

m32 by a new layout: tried, not kept
------------------------------------

The derivative synthesized from its mended RTL and laid out anew signed off
(SIGNOFF PASS, setup +32.3 ps at SS, hold +10.3 ps at FF, IR 2.30%, cells
28,125) but missed its placement target (plan, section "Lattice in 32-bit
macros", targets: no global-route overflow at the placement judgement)::

   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   M2 ... 1 / 0 / 6, M4 ... 1 / 0 / 5, M6 ... 1 / 0 / 5
   [INFO GRT-9011] Tightest area (25.1, 37.6) (27.4, 39.9) um: 93% of what detailed routing can fill
   congestion band: ... at or above 80/90/100%: 16.3/2.6/0.0% of cells

at bank 0's channel mouth, against none and 13.4% in release 1.7 (r30). It
is therefore the ECO's stages on its release 1.7 layout, as C0.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Changed points
     - Gates
     - Repair
   * - ``bejar_cvk_eco2``
     - ``bejar_cvk_eco`` (release 1.0)
     - 10 (6 AHB outputs, 4 of the mends)
     - 34 copied, 87 start nets reused, 10 pins rewired
     - 4 slew and capacitance pins; 187 + 34 hold buffers to the aims of
       12.5 and 15 ps, as release 1.3
   * - ``bejar_cvk_compact_eco``
     - ``bejar_cvk_compact`` (release 1.1)
     - 10
     - 34 copied, 87 reused, 10 pins rewired
     - 1 hold buffer (``u_sampler.done``, 11.1 ps) on the global route's
       estimate, 4 more on the routed wires
   * - ``bejar_cvk_lp_c0``
     - C0 of release 1.6 (rebuilt byte-identical)
     - 4
     - 11 copied, 21 reused, 4 pins rewired
     - none
   * - ``bejar_cvk_m32``
     - m32 of release 1.7 (rebuilt byte-identical)
     - 4
     - 11 copied, 22 reused, 4 pins rewired
     - 12 hold buffers to the 10 ps aim on the global route's estimate; 0 ends short after routing

The first ECO of eco2 left its final netlist undecided by the equivalence
check, 660 s into a 3,600 s budget::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: points that differ, with registers paired by name or behaviour (3727): ahb_hrdata[0], ...

The start database's ``u_sampler.done$_SDFFE_PP0P_`` kept its name while
the mended netlist names it ``u_sampler.done$_SDFF_PP0_``. The cone copy now
ends with a rename of such registers; every final netlist then proved
equivalent with its mended RTL (15 to 21 s). Sign-off's frozen check of eco2
then failed on that one sink (``clock_tree: 2 changes: ... (removed), ...
(added)``); the configurations of eco2 and compact_eco except the two names
with the reason.

Sign-off
--------

Each level was signed off with ``--record`` at this commit; the fast grade
also without it before.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (func, shift)
     - Hold at FF
     - Cells, area
     - IR drop
     - Before (release)
   * - ``bejar_cvk_fast``
     - SIGNOFF PASS, 28 passed (29 without ``--record``)
     - +25.2, +170.2 ps at 841 ps
     - +12.8 ps
     - 31,680, 4,686.6 um2
     - 1.37%
     - +19.8 ps, +12.6 ps, 31,728 (1.2, r19)
   * - ``bejar_cvk_eco2``
     - SIGNOFF PASS, 29 passed
     - +25.7, +220.9 ps
     - +11.6 ps
     - 29,793, 4,520.3 um2
     - 1.32%
     - +25.7 ps, +11.7 ps, 29,788 (1.3, r21)
   * - ``bejar_cvk_compact_eco``
     - SIGNOFF PASS, 29 passed
     - +25.9, +194.0 ps
     - +11.8 ps
     - 30,779, 4,604.4 um2
     - 1.23%
     - +25.9 ps, +11.9 ps, 30,772 (1.3, r21)
   * - ``bejar_cvk_lp_c0``
     - SIGNOFF PASS, 29 passed
     - +30.9, +246.9 ps
     - +10.9 ps
     - 28,140, 4,388.2 um2
     - 1.10%
     - +30.9 ps, +10.9 ps, 28,135 (1.6, r28)
   * - ``bejar_cvk_m32``
     - SIGNOFF PASS, 29 passed
     - +24.1, +218.0 ps
     - +11.6 ps
     - 27,973, 4,396.6 um2
     - 1.94%
     - +24.2 ps, +11.6 ps, 27,955 (1.7, r30)

Coverage was 99.8% of lines and 98.6% of branches at each level; mutants
28 of 30 at fast, eco2, compact_eco and C0 (survivors 0 and 30 or 31) and
29 of 30 at m32 (survivor 0), control mutants 20 of 20.

Own checks
----------

``make own-checks-fast``, ``-eco2``, ``-compact-eco``, ``-lp-c0`` and
``-m32`` passed. Fast: SLVT 29.8% (27.5% in 1.2), idle 2.037 mW, full load
15.883 mW, 12.8%. eco2: idle 1.882 mW, 13.1%, SLVT 19.1%, unchanged share
99.87% against both start databases. compact_eco: idle 1.854 mW, 12.8%,
SLVT 19.0%, unchanged share 99.89%. C0: idle 1.176 mW, full load 13.484 mW,
8.7%, SLVT 25.2%, 370 hold buffers as in 1.6, drop-in 8 of 8 within range.
m32: idle 1.188 mW, full load 13.663 mW (limit 13.795 mW), 8.7%, SLVT
20.6%, macro enables as in release 1.7 (one macro a bank in every lookup,
both in every host word write), lattice bench, the RTL equivalence with
C0's mended RTL and the layout check with their failing inputs, 290 hold
cells in the hold buffer table, which counts the buffers named by the
layout's hold repair and hold ECO; the ECO's 12 buffers (``feco_hold_*``,
BUFx2) are not among them.

Superseded levels
-----------------

The frozen, ECO, compact, lp, B0 and B1 final DEFs rebuilt byte-identical
to their releases' sums, and so did C0's and m32's start databases in
build/bejar_cvk_lp_c0_base and build/bejar_cvk_m32_base to those of releases
1.6 and 1.7.

CI
--

On a clean clone of ed03d78 with an empty HOME, CI failed one step of 72:
the fast grade's sign-off run read the mended RTL's files before any make
target had written them (``there is no file build/rtl_mended/cvk_clock_ctrl.sv``).
CI now makes the mended RTL first (commit 4de05cb). On a clean clone of
4de05cb, with the clean ``make -j 2 signoff`` building beside it: 73 passed,
0 failed, in 1,885 s.
