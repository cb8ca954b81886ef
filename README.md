# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros, and
returns a 12-bit alpha, a spill-suppressed foreground and a shadow level 28
cycles later. A 32-bit AHB-Lite slave on a 400 MHz fabric clock holds the
parameters, the lattice write queue and the backing sampler. The block is
hardened flat as `bejar_cvk` on ASAP7.

![layout of the signed-off block: eight macros in two rows, logic around them](doc/images/layout.png)

## Targets and results

Measured by `make signoff` from a clean checkout of commit 818d46c (record
r10 in runs/), with the same timing, power and layout figures as r07 to r09.
Figures marked (est.) rest on the macros' abstract, typical-only timing view or on
their assumed power of 3 mW each, and are estimates.

| Target | Specification | Measured |
|---|---|---|
| vclk at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +28.2 ps (est., the lattice read crosses the macros) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +7.3 ps, func and shift |
| hclk, scan shift | 2.5 ns, 10 ns | met; shift setup +225 ps at SS |
| port budgets at the mean clock arrival | pix 365 ps in, key 410 ps out, AHB 1.25 ns | sign-off sdc check passes; port skew 6.6 ps |
| pixel-to-key latency | constant, at most 38 cycles | 28 cycles |
| throughput | one key a cycle | 1000 keys per 1000 cycles |
| SLVT share | at most 32% of cells | 19.3% |
| idle standard-cell power | at most 15% of full load | 13.1% (1.863 of 14.221 mW, TT, extracted) |
| static IR drop | at most 3% per rail | 1.32% (est.) |
| outline | die at most 18,471 um2, 1.25:1, 53% starting utilization | 151.686 x 121.770 um (18,470.8 um2), 1.2457:1, 53.0% at floorplan, 57.3% final |
| routing layers | signals M1 to M7, power on M8 and M9 | sign-off routing check passes |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS pass |
| size | about 30,000 placed cells (the first estimate of 50,000, corrected by the first synthesis), at most 60,000 | 29,558 placed, 26,870 synthesized (r01) |
| coverage | 90% of lines and branches | 99.8% lines, 98.6% branches |
| resets | minimum lengths, alone and together, from a random start | 4 random starts pass (r10) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (default draw), 28 of 30 and 18 of 20 (seed 2), r06 |
| instances the kit update would ban | none in the frozen design | 0 |

## Documents

- doc/plan.rst: the specification (arithmetic, pipeline, lattice banking,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, registers, errors, request ordering and resets.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the run table and a record of each run that decided something.
- tools/README.rst: the synthesis, place-and-route, simulation and
  equivalence tools, their versions and which step each runs.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the four tools that
tools/README.rst names, and the `signoff` command, which is the project's
sign-off. build/ holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make place` | synthesis to a placed and scan-stitched database |
| `make equiv` | equivalence of the latest netlist of the flow with the RTL |
| `make final handoff` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the project's own checks |
| `make own-checks` | scan shift, unknowns after reset, SLVT share, idle power, outline and kit-ban count |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, an SDC line that
matches nothing, an illegal macro or an unconnected supply), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF and
the layout check with its bad input. It ends with a line `N passed, N failed`.

## Status

The frozen database is signed off at the new lock: `make signoff` from a
clean checkout of commit 818d46c gave SIGNOFF PASS with 27 checks passed and
none failed, and the project's own checks all passed (r10). The RTL is frozen
at commit 50bf8be. Since then only its assertions changed (commit aa5a789),
to wait for the first reset, and the netlist is the same; a later change of
rtl/ needs a reason from a report, a review or a failing test.

Closed:
- the specification, reference model, RTL and testbench at full size;
- constraints by mode, the flow from synthesis to GDS and the hand-off views;
- the whole sign-off in both modes at SS, TT and FF, and the six own checks;
- coverage and mutants in CI.

Open:
- Hold at FF has 7.3 ps of margin, and setup at SS 28.2 ps, against the 10
  to 25 ps a path that the kit update's capacitance is expected to cost.
- Two mutants of the default draw and four of the draw with seed 2 survive;
  r06 gives for each why it has no effect at the ports.
- DRC was judged on 42 of the die's 208 windows, as sign-off draws them.
- Timing, power and IR drop that involve the macros rest on their abstract,
  typical-only views and are estimates.
- The kit update and its ECO have not been started.
