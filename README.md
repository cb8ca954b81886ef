# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros, and
returns a 12-bit alpha, a spill-suppressed foreground and a shadow level 28
cycles later. A 32-bit AHB-Lite slave on a 400 MHz fabric clock holds the
parameters, the lattice write queue and the backing sampler. The block is
hardened flat as `bejar_cvk` on ASAP7 and handed over at the levels below,
each named as its sign-off configuration.

| Level | Release | Cell name | What it is |
|---|---|---|---|
| `bejar_cvk` | 1.0 | `bejar_cvk` | the frozen database, with the installed kit |
| `bejar_cvk_eco` | 1.0 | `bejar_cvk` | the ECO database, after a kit update that raises wire capacitance and bans some cells |
| `bejar_cvk_compact` | 1.1 | `bejar_cvk_compact` | the compact derivative, the same design in an 18% smaller outline, built with the updated kit from synthesis on |
| `bejar_cvk_fast` | 1.2 | `bejar_cvk_fast` | the fast speed grade, with vclk at 841 ps (1.189 GHz) in the outline of release 1.0, also built with the updated kit |
| `bejar_cvk_eco2` | 1.3 | `bejar_cvk` | the ECO database revised by a functional ECO that lets the fabric release `hrst_n` within the AHB budget of 1.25 ns |
| `bejar_cvk_compact_eco` | 1.3 | `bejar_cvk_compact` | the compact database revised by the same ECO |
| `bejar_cvk_lp` | 1.4 | `bejar_cvk_lp` | the low-power derivative of the compact revision, whose host-written hclk registers sit behind 36 clock gates, so that a disabled keyer draws 36% less |
| `bejar_cvk_lp_b0` | 1.5 | `bejar_cvk_lp` | base B0 of the low-power derivative, laid out again with 684 spare cells in 57 groups, so that it can be mended by its metal layers alone |
| `bejar_cvk_lp_b1` | 1.5 | `bejar_cvk_lp` | metal-only revision B1 of the base: `key_alpha`, `key_shadow`, `key_sof` and `key_eol` are 0 while `key_valid` is 0, made with 32 of the base's spares on M2 to M4 and V1 to V3 |
| `bejar_cvk_lp_c0` | 1.6 | `bejar_cvk_lp` | all-layer revision C0 after B1, with B1's function and abstract: eight single-clock scan chains of at most 659 flip-flops ordered by clock arrival, and hold cells in the repair, which cut the hold repair from 203 to 23 um2 |

<p align="center">
<img src="doc/images/layout.png" width="320" alt="layout of the signed-off block: eight macros in two rows, logic around them">
</p>

## Targets and results

All ten levels were built and judged by `make signoff` from a clean
checkout of commit 155d02d (run r29). The fast grade's figures are from r19
and r20, C0's from r28. Figures marked (est.) rest on the macros' abstract,
typical-only timing view or on their assumed power of 3 mW each, and are
estimates. [Bejar-CVK results](doc/results.rst) gives every target for every
level with the run behind each figure, and the pictures of the other
layouts.

| Target | Specification |
|---|---|
| vclk at SS, 5% OCV, 27 ps uncertainty | 909 ps (fast: 841 ps), slack >= 0 |
| hold at FF, 8 ps uncertainty | slack >= 0 (aimed at 10 ps for the ECO, compact and fast levels) |
| hclk, scan shift | 2.5 ns, 10 ns |
| port budgets at the mean clock arrival | pix 365 ps in, key 410 ps out, AHB 1.25 ns; `hrst_n` 1.0 ns (fast and the 1.3 revisions: 1.25 ns) |
| pixel-to-key latency | constant, at most 38 cycles (fast: exactly 28) |
| throughput | one key a cycle |
| SLVT share | at most 32% of cells |
| idle standard-cell power | at most 15% of full load (`bejar_cvk_lp` and its revisions B0, B1 and C0: at most 1.39 mW and 10%, full load at most 14.535 mW, for C0 at most B0's 13.795 mW) |
| static IR drop | at most 3% per rail |
| outline | 1.25:1; die at most 18,471 um2 at 53% starting utilization (1.0, and the fast grade's outline), at most 15,120 um2 at 65% (compact) |
| routing layers | signals M1 to M7, power on M8 and M9 |
| DRC, LVS | no error beyond a stock block's |
| size | about 30,000 placed cells, at most 60,000; C0: cell area at most 4,520 um2 |
| scan | C0: longest chain at most 660 flip-flops, the chains of one clock within a few; hold repair cells at most 100 um2 |
| clock arrival at the port registers (C0) | at FF the input registers' mean no later than B0's and at most 10 ps earlier, every other mean within 10 ps of B0's at SS and FF |
| coverage | 90% of lines and branches |
| mutants | 85% of 30, 70% of 20 in control |
| resets | minimum lengths, alone and together, from a random start |
| banned instances | none after the kit update |
| instances on their frozen master and place | at least 95% (B1: every cell of B0 on its master and place, no layer from V4 up changed) |
| hand-off views timed alone | within a few ps of sign-off |

| Level | Setup at SS | Hold at FF | Idle power, share of full load | SLVT share | Placed cells | DRC, LVS | Sign-off |
|---|---|---|---|---|---|---|---|
| `bejar_cvk` | +28.2 ps (est.) | +7.3 ps | 1.863 mW, 13.1% | 19.3% | 29,558 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_eco` | +25.7 ps (est.) | +9.7 ps | 1.876 mW, 13.1% | 19.3% | 29,571 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_compact` | +25.9 ps (est.) | +11.3 ps | 1.854 mW, 12.8% | 19.0% | 30,773 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_fast` | +19.8 ps at 841 ps (est.) | +12.6 ps | 1.986 mW, 12.6% | 27.5% | 31,728 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_eco2` | +25.7 ps (est.) | +11.7 ps | 1.882 mW, 13.1% | 19.1% | 29,788 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_compact_eco` | +25.9 ps (est.) | +11.9 ps | 1.854 mW, 12.8% | 19.0% | 30,772 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_lp` | +29.7 ps (est.) | +12.3 ps | 1.183 mW, 8.6% | 21.0% | 29,600 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_lp_b0` | +32.0 ps (est.) | +12.5 ps | 1.220 mW, 8.8% | 21.3% | 30,221 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_lp_b1` | +32.0 ps (est.) | +12.5 ps | 1.221 mW, 8.8% | 21.3% | 30,221 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_lp_c0` | +30.9 ps (est.) | +10.9 ps | 1.176 mW, 8.7% | 25.2% | 28,135 | 0 violations, pass | SIGNOFF PASS, 29 checks |

## Status

Release 1.6 is built from commit 155d02d, and the commits after it change
only records and documents. `make -j 2 signoff` from a clean checkout of
155d02d gave SIGNOFF PASS for all ten levels, and all 81 own checks
passed. The final DEFs of the nine released levels were byte-identical to
those of releases 1.0 to 1.5, and `signoff run --release` then passed on the
ten configurations (r29). The revision C0 is recorded in r28.

| Release | Commit | Records |
|---|---|---|
| 1.0 | b8178c6 | r13, r14 |
| 1.1 | 9d4c489 | r16 |
| 1.2 | acdbbf8 | r20 |
| 1.3 | 3f3b4a2 (build inputs of c7346d9) | r21, r22 |
| 1.4 | dc03484 | r23 (baseline), r24, r25 |
| 1.5 | 693cba8 | r26, r27 |
| 1.6 | 155d02d | r28, r29 |

The released RTL is frozen at commit 50bf8be. Since then only its assertions
changed (commit aa5a789), and the netlist is the same. The fast grade and both
revisions of release 1.3 take the released RTL with the one patch
`eco/hrst_path.patch` applied by make (plan, section "Reset path ECO (release
1.3)"). The low-power derivative takes `eco/hclk_gating.patch` after it (plan,
section "Idle power recovery (release 1.4)"). The metal-only revision B1
takes `eco/key_fields.patch` after both (plan, section "Metal-only revision
(release 1.5)"), and the all-layer revision C0 takes B1's RTL (plan, section
"Scan and hold recovery, revision C0 (release 1.6)").

Closed (the longer items in full in [Bejar-CVK results](doc/results.rst),
section "Closed work"):

- the specification, reference model, RTL and testbench at full size, with
  the resets tested from random starts
- constraints by mode, speed grade and `hrst_n` budget, the flow from
  synthesis to GDS, and the hand-off views of the ten levels, with SDC
  files that stand alone
- the kit update, its check, and the ECO on the frozen routed database
- the compact derivative (release 1.1)
- the fast speed grade at 841 ps (r17, r19, r20)
- the reset path ECO of release 1.3, with `hrst_n` met at 1.25 ns in both
  revisions (r21)
- the low-power derivative `bejar_cvk_lp` of release 1.4, idle power 1.183 mW
  against 1.854 mW (r23, r24)
- the base `bejar_cvk_lp_b0` with 684 spares in 57 groups and its
  metal-only revision `bejar_cvk_lp_b1` of release 1.5: the key fields
  cleared while `key_valid` is 0, made with 32 spares and 66 rerouted nets,
  six masks changed (M2, M3, M4, V1, V2, V3), no cell or held layer changed
  (r26, r27)
- the all-layer revision `bejar_cvk_lp_c0` of release 1.6: six vclk chains
  of 658 or 659 flip-flops and two hclk chains of 558 and 559, one load in
  6.59 us against 11.17 us, hold repair of 370 cells and 23.1 um2 against
  B0's 2,551 and 203.1 um2, cell area 4,387.8 um2 against the goal of
  4,520 um2, and the mean clock arrival at every group of port registers
  within the drop-in rule against B0 (r28)
- the gating proof's failing input, which now requires a refutation with a
  counterexample and fails on an undecided verdict (review finding J4)
- sign-off's 770 hclk port registers in the derivative against 1,114 in the
  compact revision, explained in [Bejar-CVK results](doc/results.rst), and
  the own clock arrival figure over every port register
- the case review's finding G4, by the directed bench `make queue-wrap-reset`
- the whole sign-off of the ten levels in both modes at SS, TT and FF, and
  the own checks
- coverage and mutants in CI, for the released RTL and the patched RTL

Open (the longer items in full in the same document, section "Open items"):

- Hold at FF has 9.7 ps of margin in the ECO database and 7.3 ps in the
  frozen one, under the 10 ps aimed at for flat timing at the top. The
  revision `bejar_cvk_eco2` that replaces the ECO views has 11.7 ps.
- Views of releases 1.0 and 1.1 still in use need `hrst_n` within 1.0 ns
  (r18). The frozen database of the installed kit is not revised.
- Mutant 30 (31 in B1's and C0's draw) survives sign-off's mutant run and stands in
  tb/pending.
  `make crossing-clear` kills it outside that run.
- The compact revision's views read its worst hold 2.0 ps better than
  sign-off.
- The directed reset benches, the queue-wrap bench among them, run on RTL
  only.
- The derivative's hclk arrives 61 ps later at SS than the compact
  revision's, so a chip must rebalance hclk at the block's pin. B0 and B1
  share this.
- The base's band congestion at its placement judgement is 22.4% of map
  cells at 80% or more, 0.1 point above the derivative's 22.3%, after three
  arrangements of the spare groups; there is no overflow (r26).
- B1's key fields keep 99.8 ps of their 410 ps budget at SS, against
  313.9 ps in B0, since `key_valid` reaches the 24 gates over the east
  strip (r26).
- The hold buffer table by mode and corner is an estimate from the final
  timing, not from the repair itself.
- CI no longer runs the benches of the patched RTL at the standard grade
  and of the derivative's RTL, to stay within 20 minutes; `make signoff`
  runs both (doc/building.rst).
- The released levels' shift SDC files take the mean vclk arrival 3 to 5 ps
  off sign-off's.
- DRC was judged on 42 of the die's 208 windows in release 1.0 and on 36 of
  168 in the compact derivative, as sign-off draws them.
- Timing, power and IR drop that involve the macros rest on their abstract,
  typical-only views and are estimates.
- The IR figure assumes every M9 supply pin is fed along its length
  (integration notes, section "Power").
- In every level through B1, scan chain 7 (hclk) holds 1,117 flip-flops
  against 564 or 565 in the vclk chains and sets the shift time (11.17 us a
  load at 10 ns). C0 has its own chains.
- C0's placement judgement leaves one track of global-route overflow on one
  M2 edge, and 22.9% of the band's map cells at 80% or more against B0's
  22.4%; the routed stages have none (r28). C0's own placement had neither,
  but its hclk arrived 1.64 ps later than B0's at the AHB input registers
  at FF, against the drop-in rule.
- C0's hclk reaches the AHB input registers 0.81 ps earlier than B0's at FF,
  within the drop-in rule but with little room, and its port arcs moved
  against B1's views by up to about 100 ps at SS, within sign-off's port
  budgets (integration notes, section "All-layer revision C0 (release
  1.6)").
- C0's scan links are 11,008 um long against B0's 9,570 um, on functional
  nets.
- C0's placement and its layout check with the chain table run in `make
  signoff`, not in CI, to keep CI near 20 minutes.
- The plans of the compact derivative and of the fast grade were reviewed by
  cases after their first layouts, not before.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts, the tools that
tools/README.rst names, and the `signoff` command, which is the project's
sign-off tool. A level is signed off only when `signoff` reports SIGNOFF PASS.
`make ci` is the test command that CI runs, `make signoff` builds the ten
levels from a clean checkout and signs each off, `make lp` builds the
low-power derivative, `make lp-b1` its base and metal-only revision, and
`make lp-c0` the all-layer revision C0. [Building Bejar-CVK](doc/building.rst) lists every
command and what CI checks.

## Documents

- doc/plan.rst: the specification (arithmetic, pipeline, lattice banking,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, registers, errors, request ordering and resets.
- doc/integration.rst: outline, pins, power, clocks, budgets, scan and the
  differences between the views of the ten levels, for chip integration,
  which revision of each cell name takes `hrst_n` at 1.25 ns, and what the
  idle power derivative `bejar_cvk_lp` changes and when to choose it.
- doc/results.rst: every target against the measured result of each level,
  with the run behind each figure, the layouts of the fast grade, the compact
  revision and the derivative, and the closed and open items in full.
- doc/building.rst: what the build needs, every make command, and the checks
  that CI runs.
- doc/kit_update.rst: what the kit update changes and the cells it bans.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the run table and a record of each run that decided something.
- tools/README.rst: the synthesis, place-and-route, simulation and
  equivalence tools, their versions, which step each runs, and where
  OpenROAD stands in.
