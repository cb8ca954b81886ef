# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros, and
returns a 12-bit alpha, a spill-suppressed foreground and a shadow level 28
cycles later. A 32-bit AHB-Lite slave on a 400 MHz fabric clock holds the
parameters, the lattice write queue and the backing sampler. The block is
hardened flat as `bejar_cvk` on ASAP7, and handed over at seven levels: the
frozen database with the installed kit, the ECO database after a kit update
that raises wire capacitance and bans some cells, the compact derivative
`bejar_cvk_compact`, the same design in an 18% smaller outline built with the
updated kit from synthesis on (release 1.1), the fast speed grade
`bejar_cvk_fast`, with vclk at 841 ps (1.189 GHz) in the outline of release
1.0, also built with the updated kit (release 1.2), and two revisions by a
functional ECO that let the fabric release `hrst_n` within the AHB budget of
1.25 ns (release 1.3): `bejar_cvk_eco2` on the ECO database and
`bejar_cvk_compact_eco` on the compact one, handed over under the cell names
`bejar_cvk` and `bejar_cvk_compact`, and the low-power derivative
`bejar_cvk_lp` of the compact revision, whose host-written hclk registers sit
behind 36 clock gates, so that a disabled keyer draws 36% less (release 1.4).

![layout of the signed-off block: eight macros in two rows, logic around them](doc/images/layout.png)

## Targets and results

All seven levels were built and judged by `make signoff` from a clean
checkout of commit dc03484 (record r25 in runs/), which also showed the
frozen and ECO final DEFs byte-identical to those of release 1.0 (commit
b8178c6), the compact one to that of release 1.1 (commit 9d4c489), the fast
grade's to that of release 1.2 (commit acdbbf8) and the revisions' to those
of release 1.3 (commit 3f3b4a2). The release run of sign-off on the seven
configurations is in r25 as well. The revisions' ECO is recorded in r21,
the derivative's work in r23 and r24. Figures marked (est.) rest on the
macros' abstract, typical-only timing view or on their assumed power of
3 mW each, and are estimates. The fast grade's figures are from r19 and r20.

![layout of the fast speed grade: eight macros in two rows, logic around them](doc/images/fast_layout.png)

![the compact revision, with the 26 cells that its ECO added highlighted beside the AHB pins on the south edge, near its west end](doc/images/compact_eco_layout.png)

![the low-power derivative in the compact outline, with its 36 hclk clock gates highlighted among their registers in the band between the macro rows](doc/images/lp_layout.png)

| Target | Specification | Frozen (1.0) | ECO (1.0, updated kit) | Compact (1.1, updated kit) | Fast (1.2, updated kit) | ECO revision (1.3, `bejar_cvk_eco2`) | Compact revision (1.3, `bejar_cvk_compact_eco`) | Low-power derivative (1.4, `bejar_cvk_lp`) |
|---|---|---|---|---|---| --- | --- | --- |
| vclk at SS, 5% OCV, 27 ps uncertainty | 909 ps (fast: 841 ps), slack >= 0 | +28.2 ps (est., the lattice read crosses the macros) | +25.7 ps (est.) | +25.9 ps (est.) | +19.8 ps at 841 ps (est.); lattice read half +39.6 ps, address half +105.5 ps (r19) | +25.7 ps (est.) | +25.9 ps (est.) | +29.7 ps (est.) |
| hold at FF, 8 ps uncertainty | slack >= 0 (aimed at 10 ps for the ECO, compact and fast levels) | +7.3 ps | +9.7 ps | +11.3 ps | +12.6 ps, 1,630 hold buffers at a repair margin of 15 ps (r19) | +11.7 ps; the ECO added 222 hold buffers, aiming at 12.5 ps in the flow (r21) | +11.9 ps; 4 hold buffers (r21) | +12.3 ps; 2,597 hold buffers, 5 of them from the hold ECO stage at an aim of 12.5 ps (r24) |
| hclk, scan shift | 2.5 ns, 10 ns | met; shift setup +225 ps at SS | met; shift setup +221 ps at SS | met; shift setup +221.5 ps at SS | met; shift setup +186.9 ps at SS | met; shift setup +220.9 ps at SS | met; shift setup +193.5 ps at SS | met; shift setup +273.7 ps at SS |
| port budgets at the mean clock arrival | pix 365 ps in, key 410 ps out, AHB 1.25 ns; `hrst_n` 1.0 ns (fast and the 1.3 revisions: 1.25 ns) | sign-off sdc check passes; port skew 6.6 ps; `hrst_n` at 1.25 ns would miss by 170.0 ps (r18) | passes; port skew 6.9 ps; 1.25 ns: -170.3 ps | passes; port skew 5.3 ps; 1.25 ns: -165.7 ps | passes at 1.25 ns; port skew 9.2 ps | passes with `hrst_n` at 1.25 ns: +416.4 ps, no path from `hrst_n` to an AHB output (r21) | passes at 1.25 ns: `hrst_n` +488.0 ps (r21) | passes at 1.25 ns; port skew 8.2 ps; mean hclk arrival at the port registers 170.2 ps at SS against 109.4 ps in the compact revision (r24) |
| pixel-to-key latency | constant, at most 38 cycles (fast: exactly 28) | 28 cycles | 28 cycles | 28 cycles | 28 cycles | 28 cycles | 28 cycles | 28 cycles |
| throughput | one key a cycle | 1000 keys per 1000 cycles | the same | the same | the same, bench at 0.841 ns | the same | the same | the same |
| SLVT share | at most 32% of cells | 19.3% | 19.3% | 19.0% | 27.5% | 19.1% | 19.0% | 21.0% |
| idle standard-cell power | at most 15% of full load (`bejar_cvk_lp`: at most 1.39 mW and 10%, full load at most 14.535 mW) | 13.1% (1.863 of 14.221 mW, TT, extracted) | 13.1% (1.876 of 14.329 mW) | 12.8% (1.854 of 14.534 mW) | 12.6% (1.986 of 15.791 mW, at 841 ps) | 13.1% (1.882 of 14.355 mW) | 12.8% (1.854 of 14.535 mW) | 8.6% (1.183 of 13.729 mW), within the level's 1.39 mW, 10% and 14.535 mW (r24) |
| static IR drop | at most 3% per rail | 1.32% (est.) | 1.32% (est.) | 1.23% (est.) | 1.40% (est.) | 1.32% (est.) | 1.23% (est.) | 1.24% (est.) |
| outline | 1.25:1; die at most 18,471 um2 at 53% starting utilization (1.0, and the fast grade's outline), at most 15,120 um2 at 65% (compact) | 151.686 x 121.770 um (18,470.8 um2), 1.2457:1, 53.0% at floorplan | the same | 137.160 x 110.160 um (15,109.5 um2), 1.2451:1, 65.0% at floorplan | the outline of 1.0, 53.3% at floorplan (reported) | the outline of 1.0, 53.0% at floorplan | the compact outline, 65.0% at floorplan | the compact outline, 64.1% at floorplan |
| routing layers | signals M1 to M7, power on M8 and M9 | sign-off routing check passes | passes | passes | passes | passes | passes | passes |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass |
| size | about 30,000 placed cells (the first estimate of 50,000, corrected by the first synthesis), at most 60,000 | 29,558 placed, 26,870 synthesized (r01) | 29,571 placed | 30,773 placed, 26,870 synthesized on the updated kit (r15) | 31,728 placed, 27,580 synthesized at 841 ps (r19) | 29,788 placed: 247 cells added and 30 removed by the ECO; 26,898 synthesized from the patched RTL | 30,772 placed: 26 added, 27 removed; 26,898 synthesized | 29,600 placed; 25,229 synthesized from the derivative's RTL, 39 clock gates |
| coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | the same RTL and bench | the same | 99.8% lines, 98.6% branches on the grade's RTL at 0.841 ns (r19) | 99.8% lines, 98.6% branches on the patched RTL | the same | 99.8% lines, 98.6% branches on the derivative's RTL |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (default draw), 28 of 30 and 18 of 20 (seed 2), r06 | the same | the same | 29 of 30 and 20 of 20 (default draw); survivor 30 as in r06, listed in tb/pending | 29 of 30 and 20 of 20; survivor 30 in tb/pending, killed by `make crossing-clear` outside sign-off's draw | the same | 29 of 30 and 20 of 20; survivor 30 in tb/pending |
| resets | minimum lengths, alone and together, from a random start | 4 random starts pass (r10) | the same | the same | the same at 0.841 ns; the first cycle of `hrst_n` by a directed bench (`make reset-cycle`) | the same on the patched RTL; `make reset-cycle` with the patched response, `make crossing-clear` | the same | the same on the derivative's RTL; `make reset-cycle`, `crossing-clear` and `queue-wrap-reset` on it |
| banned instances | none after the kit update | 0 of 89 banned cells | 0 | 0 | 0 | 0 | 0 | 0 |
| instances on their frozen master and place | at least 95% | n/a | 100% (29,566 of 29,566; 13 buffers added) | n/a (new layout) | n/a (new layout) | 99.90% of the ECO database's 29,579 and of the frozen database's 29,566 | 99.91% of the compact database's 30,781 | n/a (new layout) |
| hand-off views timed alone | within a few ps of sign-off | within 0.1 ps | within 0.2 ps | equal to sign-off on the views renamed `bejar_cvk_compact` (shift hold read 13.5 ps until the check took unconditioned clock-gate arcs, r19); renamed GDS equal to the signed-off one | equal to sign-off on the views renamed `bejar_cvk_fast`; renamed GDS equal to the signed-off one | equal to sign-off (setup 25.7, hold 11.7 ps), under the name `bejar_cvk` | within 1.1 ps of sign-off on the views renamed `bejar_cvk_compact` (hold 13.0 against 11.9 ps); renamed GDS equal to the signed-off one | equal to sign-off on the views renamed `bejar_cvk_lp` (setup 29.7, hold 12.3 ps); renamed GDS equal to the signed-off one |

## Documents

- doc/plan.rst: the specification (arithmetic, pipeline, lattice banking,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, registers, errors, request ordering and resets.
- doc/integration.rst: outline, pins, power, clocks, budgets, scan and the
  differences between the views of the seven levels, for chip integration,
  which revision of each cell name takes `hrst_n` at 1.25 ns, and what the
  idle power derivative `bejar_cvk_lp` changes and when to choose it.
- doc/kit_update.rst: what the kit update changes and the cells it bans.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the run table and a record of each run that decided something.
- tools/README.rst: the synthesis, place-and-route, simulation and
  equivalence tools, their versions, which step each runs, and where
  OpenROAD stands in.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD with OpenSTA, KLayout, Verilator, Python 3 and the
four tools that tools/README.rst names, and the `signoff` command, which is
the project's sign-off. build/ holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make place` | synthesis to a placed and scan-stitched database |
| `make equiv` | equivalence of the latest netlist of the flow with the RTL |
| `make final handoff` | clock tree, routing, GDS and the frozen hand-off views |
| `make kit kit-check` | the updated kit copy in build/kit, and its check against the installed kit |
| `make eco eco-handoff` | the ECO on the frozen routed database, its path reports, GDS and hand-off views |
| `make compact` | the compact derivative in build/bejar_cvk_compact: synthesis on the updated kit, its own floorplan, layout, GDS and the views renamed `bejar_cvk_compact` |
| `make place place-judge BUILD=build/bejar_cvk_compact` | the derivative through placement, and the judgement of its floorplan: global-route overflow, congestion map and placed timing |
| `make fast` | the fast speed grade in build/bejar_cvk_fast: the grade's RTL (design_fast.json) synthesized at 841 ps on the updated kit, the release 1.0 floorplan, layout, GDS, the views renamed `bejar_cvk_fast`, and equivalence of each netlist with the grade's RTL |
| `make place place-judge BUILD=build/bejar_cvk_fast` | the grade through placement and its judgement, with the endpoints under 50 ps tabulated by unit and stage |
| `make routed-paths BUILD=...` | a routed level's worst setup and hold by path class, the lattice halves apart |
| `make patched-rtl`, `make patch-applies` | the patched RTL of the fast grade and the 1.3 revisions in build/rtl_patched, from `eco/hrst_path.patch` applied to a copy of the released units, and the check that it applies exactly to a clean copy |
| `make eco2`, `make compact-eco` | the reset path ECO revisions: synthesis of the patched RTL on the updated kit, the ECO's stages on the routed ECO or compact database (cone copy with proof, edit, proof of the edited database, repair and route, final files, GDS), the views under `bejar_cvk` or `bejar_cvk_compact`, and equivalence of the synthesized and final netlists with the patched RTL |
| `make feco-cones BUILD=...`, `make feco-hrst BUILD=...` | a revision's changed points and copied cone, and its `hrst_n` paths at 1.25 ns on the start and the final database |
| `make lp` | the idle power derivative in build/bejar_cvk_lp: synthesis of the derivative's RTL (design_lp.json) on the updated kit, the compact outline and floorplan, layout with a hold ECO on the detailed routes, GDS, the views renamed `bejar_cvk_lp`, and equivalence of each netlist with the derivative's RTL |
| `make lp-rtl`, `make lp-patch-applies` | the derivative's RTL in build/rtl_lp, from `eco/hclk_gating.patch` applied after `eco/hrst_path.patch` to copies of the patched units and the top, and the check that it applies exactly to a clean copy (`lp-patch-applies-bad`: it must be refused on the released units) |
| `make gating-proof` | the proof that the derivative's RTL equals the patched RTL register by register, with `scan_en` at 0, each clock gate taken as the load enable of its flip-flops and the units that neither patch touches compared at their pins; `gating-proof-bad` ANDs the `LAT_DATA_HI` gate's enable with `hwrite` and must see the proof fail |
| `make power-breakdown BUILD=...` | a routed level's standard-cell power in the idle and full-load windows of the idle power check, by group, clock domain, unit and hclk register group, in build/LEVEL/own/power-breakdown/breakdown.txt |
| `make queue-wrap-reset` | a directed bench of `hrst_n` alone with a wrapped queue, in which no stale lattice entry may be applied, on the released, the patched and the derivative's RTL; `queue-wrap-reset-bad` cuts `keep_write` and must see it fail |
| `make bus-cone`, `make reset-cycle`, `make crossing-clear` | the proof that no AHB output of the patched RTL depends combinationally on `hrst_n` or an AHB input; a directed bench of the cycle in which `hrst_n` first falls and of a queue write in the first cycle of a vclk reset, on both RTL variants; a directed bench of the arm synchronizer held clear inside every link hold; each with its failing input |
| `make signoff` | the seven levels from a clean checkout, then the whole sign-off of each, the project's own checks, and the check that the released databases rebuilt unchanged (`make -n signoff` prints the steps; `make -j 2 signoff` runs two levels side by side) |
| `make own-checks`, `own-checks-eco`, `own-checks-compact`, `own-checks-fast`, `own-checks-eco2`, `own-checks-compact-eco`, `own-checks-lp` | scan shift, unknowns after reset, SLVT share, idle power, outline, banned instances and hand-off timing; for the ECO levels the unchanged share (for `bejar_cvk_eco2` against the ECO and the frozen database), for the levels with their own cell name the renamed GDS |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, an SDC line that
matches nothing, an illegal macro or an unconnected supply), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
layout check with its bad input, the same for the compact derivative, the
fast grade's bench, coverage and mutants at 0.841 ns, the bus cone proof and
the reset-cycle bench with their failing inputs, the fast grade through
placement with equivalence, `--early` and its layout checks, each level's
layout and outline checks on another level's layout (which must fail),
`signoff run --early` on the ECO level's netlist, the kit check with its
bad input, the crossing-clear bench with its mutant, the queue-wrap-reset
bench with its failing input, the patch applied to a clean copy and to an
edited one, the bench on the patched RTL at the standard grade, synthesis and
`signoff run --early` of both 1.3 revisions, and for the derivative the
clock gate patch applied to a clean copy and refused on the released units,
the gating proof with its failing input, the bench on its RTL, and its
synthesis and `signoff run --early`. It
ends with a line `N passed, N failed` (47 checks, 19 min 22 s on a clean
clone of dc354c6 with an empty HOME, r25). Sign-off's runs in CI take 14
jobs; with 8, as in release 1.3, the derivative's seven steps would have
taken CI past 20 minutes.

## Status

Release 1.4 is built from commit dc03484; the commits after it change only
the CI script, documents and records. `make -j 2 signoff` from a clean checkout of dc03484 gave SIGNOFF
PASS for all seven levels: the frozen database (29 checks passed), the ECO
database (30), the compact derivative (29), the fast grade (29),
`bejar_cvk_eco2` (30), `bejar_cvk_compact_eco` (30) and the low-power
derivative `bejar_cvk_lp` (29); all 57 own checks passed, and the final DEFs
of the six released levels were byte-identical to those of releases 1.0 to
1.3 (r25). `signoff run --release` then passed on the seven configurations
(r25). The derivative's work is recorded in r23 (baseline) and r24.
Release 1.3 is commit 3f3b4a2 (build inputs of c7346d9, r21, r22), release
1.2 commit acdbbf8 (r20), release 1.1 commit 9d4c489 (r16), release 1.0
commit b8178c6 (r13, r14). The released RTL is frozen at commit 50bf8be;
since then only its assertions changed (commit aa5a789), and the netlist is
the same. The fast grade and both revisions of release 1.3 take the
released RTL with the one patch `eco/hrst_path.patch` applied by make (plan,
section "Reset path ECO (release 1.3)"), and the low-power derivative takes
`eco/hclk_gating.patch` after it (plan, section "Idle power recovery
(release 1.4)").

Closed:
- the specification, reference model, RTL and testbench at full size, with
  the resets tested from random starts;
- constraints by mode, speed grade and `hrst_n` budget, the flow from
  synthesis to GDS, and the hand-off views of the seven levels, with SDC
  files that stand alone;
- the kit update, its check, and the ECO on the frozen routed database;
- the compact derivative (release 1.1);
- the fast speed grade at 841 ps (r17, r19, r20);
- the reset path ECO (release 1.3): one patch for the fast grade and both
  revisions, its proof (`make bus-cone`) and directed benches
  (`make reset-cycle`, `make crossing-clear`); the cone copy into the routed
  ECO and compact databases with every point proved, six AHB outputs
  changed, 22 gates copied; `hrst_n` at 1.25 ns met by +416.4 and
  +488.0 ps where it missed by 170.7 and 166.4 ps; hold at FF 11.7 and
  11.9 ps; 99.90% and 99.91% of instances unchanged (r21);
- the low-power derivative `bejar_cvk_lp` (release 1.4): 36 clock gates on
  the host-written hclk registers as a second patch, proved equal to the
  patched RTL with each gate as a load enable (`make gating-proof`, which
  fails an enable that takes `hwrite`); idle standard-cell power 1.183 mW
  against 1.854 mW, 8.6% of a full load of 13.729 mW; setup +29.7 ps at SS,
  hold +12.3 ps at FF after a hold ECO stage of 5 buffers; hclk port skew
  5.5 ps at SS (r23, r24);
- the case review's finding G4, a stale queue entry after `hrst_n` with a
  wrapped queue, by the directed bench `make queue-wrap-reset` on the
  released, patched and derivative RTL, which fails when `keep_write` is
  cut;
- the whole sign-off of the seven levels in both modes at SS, TT and FF, and
  the own checks;
- coverage and mutants in CI, for the released RTL and the patched RTL.

Open:
- Hold at FF has 9.7 ps of margin in the ECO database and 7.3 ps in the
  frozen one, under the 10 ps aimed at for flat timing at the top; the
  revision `bejar_cvk_eco2` that replaces the ECO views has 11.7 ps.
- Views of release 1.0 (frozen, ECO) and 1.1 (compact) still in use need
  `hrst_n` within 1.0 ns; at 1.25 ns six AHB outputs miss by up to
  170.3 ps (r18). The revisions of release 1.3 replace the ECO and compact
  views; the frozen database of the installed kit is not revised.
- Mutant 30 survives sign-off's mutant run in the released and the patched
  RTL: it changes only the arm synchronizer inside a link hold, which no
  port shows within the specification, and sign-off's bench may not reach
  inside the design. It stands in tb/pending for the fast grade and both
  revisions and the derivative; the directed bench `make crossing-clear`
  kills it on the released, the patched and the derivative's RTL outside
  that run. Two mutants of the default
  draw and four of the draw with seed 2 survive in the released RTL (r06).
- The compact revision's views read its worst hold, an AHB input path,
  2.0 ps better than sign-off (13.0 against 11.9 ps, within the check's
  5 ps): the stand-alone SDC takes the input delay from the mean clock
  arrival at FF, sign-off from a reference register's arrival
  (doc/integration.rst). The other levels' worst holds are register paths
  and agree to 0.1 ps.
- The directed reset benches run on RTL only, since they look inside the
  design; the revisions' and the derivative's netlists are covered by their
  equivalence with their RTL, not by these benches.
- The derivative's mean hclk arrival at the port registers is 170.2 ps at
  SS and 98.0 ps at FF, 61 and 33 ps later than the compact revision's,
  since every gated branch holds a gate; the skew stays at 5.5 ps. A chip
  that puts `bejar_cvk_lp` in place of a compact cell must rebalance hclk at
  the block's pin (doc/integration.rst). Sign-off counts 770 hclk port
  registers in the derivative against 1,114 in the compact revision; the
  reason was not looked into.
- The queue-wrap bench holds one flop of the request synchronizer for one
  edge to model a late synchronizer, since a zero-delay run brings both
  crossings in on the same edge; like the other directed reset benches it
  runs on RTL only.
- The released levels' shift SDC files take the mean vclk arrival from a
  session with the clock gates' arcs conditioned, 3 to 5 ps off sign-off's
  (doc/integration.rst, section "Scan"); the revisions' take it
  unconditioned.
- DRC was judged on 42 of the die's 208 windows in release 1.0 and on 36 of
  168 in the compact derivative, as sign-off draws them.
- Timing, power and IR drop that involve the macros rest on their abstract,
  typical-only views and are estimates.
- The IR figure assumes every M9 supply pin is fed along its length
  (doc/integration.rst).
- Scan chain 7 (hclk) holds 1,117 flip-flops against 564 or 565 in the vclk
  chains, since the hclk registers share one chain, and sets the shift time
  (11.17 us a load at 10 ns).
- The plans of the compact derivative and of the fast grade were reviewed by
  cases after their first layouts, and the fast grade's after its RTL
  change, not before; release 1.3's plan was reviewed before the ECO's
  stages and the patch were written (doc/design_review.rst).
