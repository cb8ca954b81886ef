# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros, and
returns a 12-bit alpha, a spill-suppressed foreground and a shadow level 28
cycles later. A 32-bit AHB-Lite slave on a 400 MHz fabric clock holds the
parameters, the lattice write queue and the backing sampler. The block is
hardened flat as `bejar_cvk` on ASAP7, and handed over twice: the frozen
database with the installed kit, and the ECO database after a kit update that
raises wire capacitance and bans some cells.

![layout of the signed-off block: eight macros in two rows, logic around them](doc/images/layout.png)

## Targets and results

Both databases were built and judged by `make signoff` from a clean checkout
of commit b8178c6 (record r13 in runs/). The release run of sign-off on both
configurations is r14. Figures marked (est.) rest on the macros' abstract,
typical-only timing view or on their assumed power of 3 mW each, and are
estimates.

| Target | Specification | Frozen | ECO (updated kit) |
|---|---|---|---|
| vclk at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +28.2 ps (est., the lattice read crosses the macros) | +25.7 ps (est.) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +7.3 ps | +9.7 ps |
| hclk, scan shift | 2.5 ns, 10 ns | met; shift setup +225 ps at SS | met; shift setup +221 ps at SS |
| port budgets at the mean clock arrival | pix 365 ps in, key 410 ps out, AHB 1.25 ns | sign-off sdc check passes; port skew 6.6 ps | passes; port skew 6.9 ps |
| pixel-to-key latency | constant, at most 38 cycles | 28 cycles | 28 cycles |
| throughput | one key a cycle | 1000 keys per 1000 cycles | the same |
| SLVT share | at most 32% of cells | 19.3% | 19.3% |
| idle standard-cell power | at most 15% of full load | 13.1% (1.863 of 14.221 mW, TT, extracted) | 13.1% (1.876 of 14.329 mW) |
| static IR drop | at most 3% per rail | 1.32% (est.) | 1.32% (est.) |
| outline | die at most 18,471 um2, 1.25:1, 53% starting utilization | 151.686 x 121.770 um (18,470.8 um2), 1.2457:1, 53.0% at floorplan | the same |
| routing layers | signals M1 to M7, power on M8 and M9 | sign-off routing check passes | passes |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass |
| size | about 30,000 placed cells (the first estimate of 50,000, corrected by the first synthesis), at most 60,000 | 29,558 placed, 26,870 synthesized (r01) | 29,571 placed |
| coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | the same RTL and bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (default draw), 28 of 30 and 18 of 20 (seed 2), r06 | the same |
| resets | minimum lengths, alone and together, from a random start | 4 random starts pass (r10) | the same |
| banned instances | none after the kit update | 0 of 89 banned cells | 0 |
| instances on their frozen master and place | at least 95% | n/a | 100% (29,566 of 29,566; 13 buffers added) |
| hand-off views timed alone | within a few ps of sign-off | within 0.1 ps | within 0.2 ps |

## Documents

- doc/plan.rst: the specification (arithmetic, pipeline, lattice banking,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, registers, errors, request ordering and resets.
- doc/integration.rst: outline, pins, power, clocks, budgets, scan and the
  differences between the frozen and the ECO views, for chip integration.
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
| `make signoff` | both levels from a clean checkout, then the whole sign-off of each and the project's own checks |
| `make own-checks`, `make own-checks-eco` | scan shift, unknowns after reset, SLVT share, idle power, outline, banned instances and hand-off timing, and for the ECO the unchanged share |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, an SDC line that
matches nothing, an illegal macro or an unconnected supply), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
layout check with its bad input, and the kit check with its bad input. It
ends with a line `N passed, N failed`.

## Status

Release 1.0 is commit b8178c6. `make signoff` from a clean checkout of that
commit gave SIGNOFF PASS for the frozen database (27 checks passed) and for
the ECO database (28 checks passed, the frozen-layout comparison among
them), and every own check of both passed (r13). `signoff run --release`
then passed on both configurations (r14). The RTL is frozen at commit
50bf8be; since then only its assertions changed (commit aa5a789), to wait
for the first reset, and the netlist is the same.

Closed:
- the specification, reference model, RTL and testbench at full size, with
  the resets tested from random starts;
- constraints by mode, the flow from synthesis to GDS, and the hand-off
  views of both databases, with SDC files that stand alone;
- the kit update, its check, and the ECO on the frozen routed database;
- the whole sign-off of both databases in both modes at SS, TT and FF, and
  the own checks;
- coverage and mutants in CI.

Open:
- Hold at FF has 9.7 ps of margin in the ECO database and 7.3 ps in the
  frozen one; flat timing at the top may read a few ps less.
- Two mutants of the default draw and four of the draw with seed 2 survive;
  r06 gives for each why it has no effect at the ports.
- DRC was judged on 42 of the die's 208 windows, as sign-off draws them.
- Timing, power and IR drop that involve the macros rest on their abstract,
  typical-only views and are estimates.
- The IR figure assumes every M9 supply pin is fed along its length
  (doc/integration.rst).
- Scan chain 7 (hclk) holds 1,117 flip-flops against 564 or 565 in the vclk
  chains, since the hclk registers share one chain.

