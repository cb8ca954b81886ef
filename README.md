# Bejar-CVK

Bejar-CVK is a color-volume chroma keyer for the mix-effects ASIC of a live
production switcher. It takes one 36-bit RGB pixel per clock at 1.1 GHz,
converts it to luma, hue and saturation, keys it by its distance from the
sampled backing color and by a 16x16x16 lattice held in eight SRAM macros
(sixteen in `bejar_cvk_m32`), and returns a 12-bit alpha, a spill-suppressed
foreground and a shadow level 28 cycles later. A 32-bit AHB-Lite slave on a
400 MHz fabric clock holds the parameters, the lattice write queue and the
backing sampler. The block is hardened flat on ASAP7 and handed over at the
levels below, each named as its sign-off configuration.

| Level | Cell | What it is | Release |
|---|---|---|---|
| `bejar_cvk` | `bejar_cvk` | frozen database, installed kit | 1.0 |
| `bejar_cvk_eco` | `bejar_cvk` | ECO database after the kit update | 1.0 |
| `bejar_cvk_compact` | `bejar_cvk_compact` | compact derivative, 18% smaller outline | 1.1 |
| `bejar_cvk_fast` | `bejar_cvk_fast` | fast grade, vclk at 841 ps | 1.2, 1.8 |
| `bejar_cvk_eco2` | `bejar_cvk` | ECO database with the `hrst_n` path ECO | 1.3, 1.8 |
| `bejar_cvk_compact_eco` | `bejar_cvk_compact` | compact database with the same ECO | 1.3, 1.8 |
| `bejar_cvk_lp` | `bejar_cvk_lp` | low-power derivative, 36 hclk clock gates | 1.4 |
| `bejar_cvk_lp_b0` | `bejar_cvk_lp` | base B0 with 684 spare cells | 1.5 |
| `bejar_cvk_lp_b1` | `bejar_cvk_lp` | metal-only revision B1, key fields 0 while `key_valid` is 0 | 1.5 |
| `bejar_cvk_lp_c0` | `bejar_cvk_lp` | all-layer revision C0, new scan chains and hold cells | 1.6, 1.8 |
| `bejar_cvk_m32` | `bejar_cvk_m32` | derivative with sixteen 32-bit lattice macros, C0's slot | 1.7, 1.8 |

<p align="center">
<img src="doc/images/layout.png" width="320" alt="layout of the signed-off block: eight macros in two rows, logic around them">
</p>

## Results

The figures of the five levels of release 1.8 come from their sign-off on
a clean checkout (r34, repeating r32 and r33), those of the six others from
r31 and earlier runs, which r34 repeated. Figures marked
(est.) rest on the macros' abstract, typical-only timing view or on their
assumed power of 3 mW each. [Bejar-CVK results](doc/results.rst) gives the
targets and every figure of every level with its run.

| Level | Setup, SS | Hold, FF | Idle power, share | SLVT | Placed cells | DRC, LVS | Sign-off |
|---|---|---|---|---|---|---|---|
| `bejar_cvk` | +28.2 ps (est.) | +7.3 ps | 1.863 mW, 13.1% | 19.3% | 29,558 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_eco` | +25.7 ps (est.) | +9.7 ps | 1.876 mW, 13.1% | 19.3% | 29,571 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_compact` | +25.9 ps (est.) | +11.3 ps | 1.854 mW, 12.8% | 19.0% | 30,773 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_fast` | +25.2 ps at 841 ps (est.) | +12.8 ps | 2.037 mW, 12.8% | 29.8% | 31,680 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_eco2` | +25.7 ps (est.) | +11.6 ps | 1.882 mW, 13.1% | 19.1% | 29,793 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_compact_eco` | +25.9 ps (est.) | +11.8 ps | 1.854 mW, 12.8% | 19.0% | 30,779 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_lp` | +29.7 ps (est.) | +12.3 ps | 1.183 mW, 8.6% | 21.0% | 29,600 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_lp_b0` | +32.0 ps (est.) | +12.5 ps | 1.220 mW, 8.8% | 21.3% | 30,221 | 0 violations, pass | SIGNOFF PASS, 29 checks |
| `bejar_cvk_lp_b1` | +32.0 ps (est.) | +12.5 ps | 1.221 mW, 8.8% | 21.3% | 30,221 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_lp_c0` | +30.9 ps (est.) | +10.9 ps | 1.176 mW, 8.7% | 25.2% | 28,140 | 0 violations, pass | SIGNOFF PASS, 30 checks |
| `bejar_cvk_m32` | +24.1 ps (est.) | +11.6 ps | 1.188 mW, 8.7% | 20.6% | 27,973 | 0 violations, pass | SIGNOFF PASS, 30 checks |

## Status

Release 1.8 (commit ed03d78; later commits change only records, documents,
CI's order of steps and one crossing reason of sign-off) mends the commit
and sample handshakes in the five levels marked 1.8, the fast grade by a new
layout, the others by ECO on their released layouts (r32). `make -j 2
signoff` from a clean checkout of 62e4264, whose build inputs are those of
ed03d78, gave SIGNOFF PASS at all eleven levels, passed every own check and
rebuilt the DEFs of every release byte-identical (r34); the release runs of
the five levels of 1.8 passed (r34). `eco/hrst_path.points` is no longer
read by the build; it runs at commit dccc567.

| Release | Commit | Records |
|---|---|---|
| 1.0 | b8178c6 | r13, r14 |
| 1.1 | 9d4c489 | r16 |
| 1.2 | acdbbf8 | r20 |
| 1.3 | 3f3b4a2 (build inputs of c7346d9) | r21, r22 |
| 1.4 | dc03484 | r23 (baseline), r24, r25 |
| 1.5 | 693cba8 | r26, r27 |
| 1.6 | 155d02d | r28, r29 |
| 1.7 | dccc567 | r30, r31 |
| 1.8 | ed03d78 | r32, r33, r34 |

[Bejar-CVK results](doc/results.rst) lists the closed work and every open
item, sections "Closed work" and "Open items". These open items matter to a
chip:

- The six levels not marked 1.8 keep both handshake faults; the integration
  notes say how a chip avoids them.
- Hold at FF has 7.3 ps in the frozen database and 9.7 ps in the ECO
  database, under the 10 ps aimed at for flat timing at the top.
  `bejar_cvk_eco2`, which replaces the ECO views, has 11.6 ps.
- The views of releases 1.0 and 1.1 need `hrst_n` within 1.0 ns (r18). The
  fast grade, the 1.3 revisions and the low-power levels take 1.25 ns, and
  the frozen database is not revised.
- In `bejar_cvk_lp`, B0 and B1, hclk arrives 61 ps later at SS than in the
  compact revision, so a chip must rebalance hclk at the block's pin.
- C0's hclk reaches the AHB input registers 0.81 ps earlier than B0's at FF,
  within the drop-in rule with little room. Its port arcs moved against
  B1's views by up to about 100 ps at SS, within the port budgets.
- `bejar_cvk_m32` takes C0's slot but draws about 148 mA against C0's
  78 mA, so the chip reruns its share of the drop; its port arcs moved
  against C0's by up to about 117 ps at SS, within the port budgets.
- Through B1, scan chain 7 holds 1,117 flip-flops (11.17 us a load). C0 has
  new chains and is no drop-in for scan.
- Timing, power and IR drop that involve the macros are estimates, and the
  IR figure assumes every M9 supply pin is fed along its length.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts, the tools that
[tools/README.rst](tools/README.rst) names with their versions and steps, and
the `signoff` command, which is the project's sign-off tool. A level is
signed off only when `signoff` reports SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs |
| `make signoff` | builds the eleven levels from a clean checkout and signs each off |
| `make final handoff`, `make eco eco-handoff` | the frozen and the ECO database with their views |
| `make compact`, `fast`, `eco2`, `compact-eco` | one derived level each |
| `make lp`, `lp-b0`, `lp-b1`, `lp-c0` | the low-power derivative, its base, B1 and C0 |
| `make m32` | the derivative with sixteen 32-bit lattice macros, after C0 |

[Building Bejar-CVK](doc/building.rst) lists every command, how each level's
RTL is made and what CI checks.

## Documents

- [Bejar-CVK specification](doc/plan.rst): arithmetic, pipeline, lattice
  banking, clocking, floorplan, budgets and the plan of each release
- [Bejar-CVK interface specification](doc/interface.rst): ports, registers,
  errors, request ordering and resets
- [Bejar-CVK integration notes](doc/integration.rst): outline, pins, power,
  clocks, budgets, scan and how the levels' views differ
- [Bejar-CVK results](doc/results.rst): every figure with its run, the
  layouts, the closed and open items
- [Building Bejar-CVK](doc/building.rst): every command and the CI checks
- [Bejar-CVK kit update](doc/kit_update.rst): the kit's changes and the
  banned cells
- [Bejar-CVK design review](doc/design_review.rst): the findings and the runs
  that cover them
- [Runs](runs/README.rst): the run table and the record of each run
