# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros, and
returns a 12-bit alpha, a spill-suppressed foreground and a shadow level 28
cycles later. A 32-bit AHB-Lite slave on a 400 MHz fabric clock holds the
parameters, the lattice write queue and the backing sampler. The block is
hardened flat as `bejar_cvk` on ASAP7.

![placement](doc/images/placement.png)

## Targets and results

@@TABLE@@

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

@@STATUS@@
