Building Bejar-CVK
==================

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
``$FLOW_HOME``, OpenROAD with OpenSTA, KLayout, Verilator, Python 3, the four
tools that `Tools <../tools/README.rst>`_ lists, and the ``signoff`` command, which is the
project's sign-off. A level is signed off only when ``signoff`` reports
SIGNOFF PASS for it. build/ holds every result and is not committed.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the landing checks, as CI runs them (the test command)
   * - ``make place``
     - synthesis to a placed and scan-stitched database
   * - ``make equiv``
     - equivalence of the latest netlist of the flow with the RTL
   * - ``make final handoff``
     - clock tree, routing, GDS and the frozen hand-off views
   * - ``make kit kit-check``
     - the updated kit copy in build/kit, and its check against the installed
       kit
   * - ``make eco eco-handoff``
     - the ECO on the frozen routed database, its path reports, GDS and
       hand-off views
   * - ``make compact``
     - the compact derivative in build/bejar_cvk_compact: synthesis on the
       updated kit, its own floorplan, layout, GDS and the views renamed
       ``bejar_cvk_compact``
   * - ``make place place-judge BUILD=build/bejar_cvk_compact``
     - the derivative through placement, and the judgement of its floorplan:
       global-route overflow, congestion map and placed timing
   * - ``make fast``
     - the fast speed grade in build/bejar_cvk_fast: the grade's mended RTL
       (design_fast.json) synthesized at 841 ps on the updated kit, the
       release 1.0 floorplan, layout, GDS, the views renamed
       ``bejar_cvk_fast``, and equivalence of each netlist with the grade's
       RTL
   * - ``make place place-judge BUILD=build/bejar_cvk_fast``
     - the grade through placement and its judgement, with the endpoints under
       50 ps tabulated by unit and stage
   * - ``make routed-paths BUILD=...``
     - a routed level's worst setup and hold by path class, the lattice halves
       apart
   * - ``make patched-rtl``, ``make patch-applies``
     - the patched RTL, which the mended RTL of the standard grade starts
       from, in build/rtl_patched, from ``eco/hrst_path.patch`` applied to a copy of
       the released units, and the check that it applies exactly to a clean
       copy
   * - ``make mended-rtl``, ``make mended-patch-applies``
     - the mended RTL of both grades in build/rtl_mended and
       build/rtl_lp_mended, from ``eco/handshakes.patch`` and
       ``eco/handshakes_lp.patch``, and the check that each applies exactly
       to a clean copy of its units (``mended-patch-applies-bad``: each is
       refused on the other's)
   * - ``make commit-race``, ``make sample-rearm``
     - the directed benches of the two handshake faults on the mended RTL
       sets; ``commit-race-bad`` and ``sample-rearm-bad`` require them to
       fail on the RTL without the mends
   * - ``make eco2``, ``make compact-eco``
     - the ECO revisions: synthesis of the mended RTL (design_mended.json)
       on the updated kit, the ECO's stages on the routed ECO or compact database
       (cone copy with proof, edit, proof of the edited database, repair and
       route, final files, GDS), the views under ``bejar_cvk`` or
       ``bejar_cvk_compact``, and equivalence of the synthesized and final
       netlists with the mended RTL
   * - ``make feco-cones BUILD=...``, ``make feco-hrst BUILD=...``
     - a revision's changed points and copied cone, and its ``hrst_n`` paths
       at 1.25 ns on the start and the final database
   * - ``make lp``
     - the idle power derivative in build/bejar_cvk_lp: synthesis of the
       derivative's RTL (design_lp.json) on the updated kit, the compact
       outline and floorplan, layout with a hold ECO on the detailed routes,
       GDS, the views renamed ``bejar_cvk_lp``, and equivalence of each
       netlist with the derivative's RTL
   * - ``make lp-rtl``, ``make lp-patch-applies``
     - the derivative's RTL in build/rtl_lp, from ``eco/hclk_gating.patch``
       applied after ``eco/hrst_path.patch`` to copies of the patched units
       and the top, and the check that it applies exactly to a clean copy
       (``lp-patch-applies-bad``: it must be refused on the released units)
   * - ``make gating-proof``
     - the proof that the derivative's RTL equals the patched RTL register by
       register, with ``scan_en`` at 0, each clock gate taken as the load
       enable of its flip-flops and the units that neither patch touches
       compared at their pins, in a job budgeted in steps, and a second job
       that compares both from reset with the registers free; both must
       prove equivalence. ``gating-proof-bad`` ANDs the ``LAT_DATA_HI``
       gate's enable with ``hwrite`` and passes only when the second job
       refutes it with a counterexample at an output and the first names no
       differing register outside ``lat_data_hi``; an undecided verdict
       fails it
   * - ``make power-breakdown BUILD=...``
     - a routed level's standard-cell power in the idle and full-load windows
       of the idle power check, by group, clock domain, unit and hclk register
       group, in build/LEVEL/own/power-breakdown/breakdown.txt
   * - ``make queue-wrap-reset``
     - a directed bench of ``hrst_n`` alone with a wrapped queue, in which no
       stale lattice entry may be applied, on the released, the patched, the
       derivative's and the revision's RTL and on that of ``bejar_cvk_m32``,
       where it watches the lattice writes at the lattice's pins;
       ``queue-wrap-reset-bad`` cuts ``keep_write`` and must see it fail
   * - ``make bus-cone``, ``make reset-cycle``, ``make crossing-clear``
     - the proof that no AHB output of the patched RTL depends combinationally
       on ``hrst_n`` or an AHB input; a directed bench of the cycle in which
       ``hrst_n`` first falls and of a queue write in the first cycle of a
       vclk reset; a directed bench of the arm synchronizer held clear inside
       every link hold; both benches on the released, the patched, the
       derivative's and the revision's RTL and on that of ``bejar_cvk_m32``,
       and each check with its failing input
   * - ``make lp-b0``
     - the base B0 in build/bejar_cvk_lp_b0: the derivative's synthesized
       netlist, its outline, floorplan and kit, the spare groups placed in
       the global placement stage, layout with the hold ECO stage, GDS, the
       views renamed ``bejar_cvk_lp``, and equivalence of the placed and
       final netlists with the derivative's RTL
   * - ``make lp-b1``
     - the metal-only revision B1 in build/bejar_cvk_lp_b1, after B0:
       synthesis of the revision's RTL for equivalence only, the metal-only
       ECO's stages on B0's final database (``1_map``, ``2_route``,
       ``3_splice``, ``final``), GDS, the views renamed ``bejar_cvk_lp``, and
       equivalence of the synthesized and final netlists with the revision's
       RTL
   * - ``make metal-map BUILD=build/bejar_cvk_lp_b1``
     - the metal-only ECO's mapping stage alone, and its table of the spares
       that each changed signal takes, with their group and distance
   * - ``make spare-report BUILD=...``
     - every spare and tie cell of a routed base or revision with its group,
       master, place and state, and the standard cells' distance to the
       nearest group centre, written under runs/ by the folder's name (for
       B0 runs/bejar_cvk_lp_b0_spares.tsv)
   * - ``make b1-rtl``, ``make b1-patch-applies``
     - the revision's RTL in build/rtl_lp_b1, from ``eco/key_fields.patch``
       applied to a copy of the derivative's top, and the check that it
       applies exactly to a clean copy (``b1-patch-applies-bad``: it must be
       refused on the top without the clock gate patch)
   * - ``make cleared-fields``
     - the testbench with ``+cleared_fields`` on the revision's RTL in the
       tests ``resets``, ``enable``, ``blanking`` and ``workload``, each of
       which must pass and count checked cycles in the situations it is
       there for; ``cleared-fields-bad`` runs them on the derivative's RTL
       and must see every run fail on a cleared field and on nothing else
   * - ``make gds-layer-diff``
     - B0's and B1's GDS compared layer by layer, with the table in
       build/bejar_cvk_lp_b1/layer_diff.rst; it fails when a layer outside
       M1 to M4 and V1 to V3 changed (``gds-layer-diff-bad`` adds a 0.5 um
       square on M6 to B0's GDS and must see M6 alone changed and the check
       fail)
   * - ``make hold-buffer-table BUILD=...``
     - a routed level's hold buffers by the pin they protect and by the
       modes and corners at which their ends would fall under the repair
       margin, from the final files as they stand, in
       build/LEVEL/hold_buffers; ``hold-buffer-table-bad`` must see it fail
       on the placed database, on a SPEF cut after its first net and on a
       missing SPEF
   * - ``make key-paths BUILD=...``
     - the worst setup at SS and hold at FF of each key port group of a
       routed level, with the flow's constraints and the final parasitics
   * - ``make clock-arrival BUILD=...``
     - the registers on the AHB port paths and their mean hclk arrival and
       skew in func mode at SS and FF, a measurement without a limit;
       ``clock-arrival-bad`` moves the clock pin of one such register to an
       undriven net and must see it fail
   * - ``make lp-c0``
     - the all-layer revision C0, after B0 and B1's synthesis: first C0's
       layout of release 1.6 in build/bejar_cvk_lp_c0_base (B1's
       synthesized netlist in B0's floorplan, its flip-flops and clock gates
       at B0's global places, the spare groups, eight chains by
       ``flow/chains_c0.tcl`` ordered again after the tree, the hclk trunk in
       SLVT, hold cells in the repair and the hold ECO stage); then in
       build/bejar_cvk_lp_c0 synthesis of the mended revision RTL
       (design_lp_c0.json) and the ECO's stages on that layout (cone copy
       with proof, edit, proof, repair to a hold aim of 10 ps and route, final
       files), GDS, the views renamed ``bejar_cvk_lp``, and equivalence of
       the synthesized and final netlists with the mended RTL
   * - ``make clock-arrival-dropin BUILD=... ARRIVAL_REFERENCE=...``
     - the mean clock arrival at four groups of port registers (pixel
       inputs and key outputs on vclk, AHB inputs and outputs on hclk) at
       SS and FF against the reference level's, by the drop-in rule of C0;
       ``clock-arrival-dropin-bad`` puts four buffers ahead of the hclk tree
       and must see the hclk groups fail
   * - ``make hold-gap BUILD=...``
     - hold at FF in both modes on a routed database before the hold ECO,
       on the repair's estimate of the wires and extracted, by class of end
       (D, SI, other), against sign-off where its reports exist, in
       build/hold_gap/LEVEL; ``hold-gap-bad`` must see a wrong mode fail
   * - ``make views-diff BUILD=... VIEWS_REFERENCE=...``
     - the port arcs of a level's timing views at SS and FF that differ
       from another level's by more than 3 ps, at the transitions and loads
       a chip meets, with the moves summed by port; ``views-diff-bad`` must
       see it fail on the abstract
   * - ``make layout-check-chains-bad BUILD=...``
     - the layout check with the other chain table (the released one for C0,
       C0's for the others), which must fail on the chains' clocks and
       lengths; ``own-selftest-scan-chains`` does the same for the scan
       shift check on the final netlist
   * - ``make x-after-reset-fields-bad``
     - the unknowns-after-reset check with the revision's four fields, run
       on the derivative's netlist, whose key registers have no reset; it
       must fail on ``key_alpha``
   * - ``make m32``
     - the derivative with sixteen 32-bit macros, after C0, since sign-off's
       frozen check reads C0's final layout: first its layout of release 1.7
       in build/bejar_cvk_m32_base (synthesis of C0's RTL of release 1.6
       with the lattice patch, design_m32_base.json, on the updated kit with
       the library of ``fakeram7_256x32``, C0's outline and pins with two
       macros a bank across a pin channel of 7.56 um
       (``flow/m32_floorplan.tcl``), M5 straps at 1.35 um over the macros,
       C0's chain table, hold cells and margins, the hold ECO stage with the
       removal of hold cells that no end needs); then in build/bejar_cvk_m32
       synthesis of the mended RTL (design_m32.json) and the ECO's stages on
       that layout, GDS, the views renamed ``bejar_cvk_m32``, and equivalence
       of the synthesized and final netlists with the mended RTL
   * - ``make m32-rtl``, ``make m32-patch-applies``
     - the level's ``cvk_lattice`` in build/rtl_m32, from
       ``eco/lattice_m32.patch`` applied to a copy of the released unit, and
       the check that it applies exactly to a clean copy and leaves the
       unit's ports unchanged (``m32-patch-applies-bad``: it must be refused
       on a copy with one line of its hunk edited)
   * - ``make lattice-bench``
     - the level's ``cvk_lattice`` beside the released one on the same
       stimulus, with every word of every bank written and every node read
       through both halves, the read data compared after every lookup and
       the macro enables checked at every edge; ``lattice-bench-bad``
       exchanges the two macros of each bank for writes and must see a data
       mismatch
   * - ``make m32-function``
     - the main testbench with ``+cleared_fields`` on the level's RTL in the
       tests ``workload``, ``ahb`` and ``random`` (seed 1), each of which
       must end in BENCH PASS
   * - ``make macro-enables``, ``macro-enables-c0``
     - the macro enables counted by models of the lattice macros over the
       workload and the random run, in which a lookup must enable exactly
       one macro of its bank, a host word write both and a stopped keyer
       none but for writes; on the level's RTL, or on a netlist with its cell models named
       by ``M32_ENABLE_FILES`` and ``M32_ENABLE_MODELS``, and
       ``macro-enables-c0`` counts C0's eight macros on the same runs;
       ``macro-enables-bad`` enables both macros on lookups and must see it
       fail
   * - ``make m32-rtl-equiv``
     - the proof that the level's RTL equals C0's with ``cvk_lattice`` a
       black box on both sides, by the clock gate proof's two jobs, with the
       datapath units boxed as there; ``m32-rtl-equiv-bad`` inverts the half
       bit at the lattice's pins and must see the proof fail, with every
       differing point of both jobs at that pin
   * - ``make own-derate BUILD=...``
     - every derate on library cells in the level's SDC must match an
       instance of its netlist (``OWN_NETLIST``, the final one unless set);
       ``own-selftest-derate`` names the other lattice macro in the SDC,
       whose derate matches a library cell but no instance, and must see it
       fail
   * - ``make layout-check-supplies-bad BUILD=...``
     - for a level with two macros a bank, the layout check on a placed DEF
       without the VDD straps over the pin channel of bank 2, which must fail
       on the rule for channel supplies
   * - ``make slvt-breakdown BUILD=... SLVT_REFERENCE=...``
     - a routed level's SLVT cells by the stage that made them SLVT, by unit
       and by function, read from the stage databases as they stand, in
       build/LEVEL/slvt; with ``SLVT_REFERENCE`` the other level's breakdown
       is made first and the difference written to compare.txt;
       ``slvt-breakdown-bad`` must see it fail on a cut clock tree database
       and on a missing routed one
   * - ``make ir-estimate BUILD=...``
     - the static IR drop of a placed layout at TT, with every lattice macro
       at its Liberty power plus 3 mW as sign-off's IR check counts it and
       the supplies fed at their M9 pins, in build/LEVEL/ir_estimate
       (``IR_INPUT`` may name another placed DEF, such as one with a trial
       grid); ``ir-estimate-bad`` cuts the vias of VDD between M8 and M9
       and must see the estimate refuse the grid and give no figure
   * - ``make signoff``
     - the eleven levels from a clean checkout, then the whole sign-off of
       each, the project's own checks, and the check that the superseded
       levels and the ECOs' start databases of C0 and the derivative rebuilt
       unchanged (``make -n signoff`` prints the steps;
       ``make -j 2 signoff`` runs two levels side by side)
   * - ``make own-checks``, ``own-checks-eco``, ``own-checks-compact``,
       ``own-checks-fast``, ``own-checks-eco2``, ``own-checks-compact-eco``,
       ``own-checks-lp``
     - scan shift, unknowns after reset, SLVT share, idle power, outline,
       banned instances and hand-off timing; for the ECO levels the unchanged
       share (for ``bejar_cvk_eco2`` against the ECO and the frozen database),
       for the levels with their own cell name the renamed GDS
   * - ``make own-checks-lp-b0``, ``own-checks-lp-b1``
     - the own checks and the clock arrival on B0 or B1, as ``own-checks-lp``
       runs them on the derivative; for B0 also the hold buffer table, for B1
       also the clock arrival's failing input, the key paths, the table of
       changed layers with its failing input and
       ``x-after-reset-fields-bad`` (on B1 the unknowns-after-reset check
       covers the four cleared fields)
   * - ``make own-checks-lp-c0``
     - the own checks on C0, the scan shift check by C0's chain table, the
       chain tables' failing inputs on the netlist and the placement, the
       layout check, the clock arrival and the drop-in comparison with B0
       with its failing input, the hold buffer table, the key paths and the
       port arcs against B1; the layout check and its failing input read the
       placement of build/bejar_cvk_lp_c0_base, which the ECO keeps
   * - ``make own-checks-m32``
     - the own checks on ``bejar_cvk_m32`` with the derate check, the scan
       shift check by C0's chain table, the macro enables on the final
       netlist and on C0's RTL, the lattice bench, the equivalence of the
       level's RTL with C0's, the layout check with the rule for channel
       supplies and the SLVT breakdown against C0 (both on the layouts of
       releases 1.7 and 1.6, which the ECOs keep), the hold buffer table, the
       key paths and the port arcs against C0's views, with the failing
       inputs of the derate check, the chain table, the macro enables, the
       lattice bench, the equivalence, the layout check (both) and the port
       arcs

RTL of the levels
-----------------

The released RTL is frozen at commit 50bf8be. Only its assertions have
changed since (commit aa5a789), and its netlist is the same. The later
levels take patches from eco/, which make applies to copies of the released
units in the order below.

.. list-table::
   :header-rows: 1

   * - Levels
     - RTL
     - Made by
   * - ``bejar_cvk``, ``bejar_cvk_eco``, ``bejar_cvk_compact``
     - the released RTL
     -
   * - ``bejar_cvk_eco2`` and ``bejar_cvk_compact_eco`` of release 1.3
       (the ECO's start netlist only), the gating proof's reference
     - the released RTL with ``eco/hrst_path.patch`` (Bejar-CVK
       specification, section "Reset path ECO (release 1.3)"),
       design_eco.json
     - ``make patched-rtl``
   * - ``bejar_cvk_lp``, ``bejar_cvk_lp_b0``
     - the patched RTL with ``eco/hclk_gating.patch`` after it (section
       "Idle power recovery (release 1.4)")
     - ``make lp-rtl``
   * - ``bejar_cvk_lp_b1``
     - the derivative's RTL with ``eco/key_fields.patch`` after both
       (section "Metal-only revision (release 1.5)")
     - ``make b1-rtl``
   * - ``bejar_cvk_fast``, ``bejar_cvk_eco2``, ``bejar_cvk_compact_eco``
     - the patched RTL with ``eco/handshakes.patch`` after it, applied to
       copies of the patched ``cvk_ahb_regs``, of ``cvk_clock_ctrl``,
       ``cvk_sampler`` and the top in build/rtl_mended (design_fast.json,
       design_mended.json; section "Handshake mends (release 1.8)")
     - ``make mended-rtl``
   * - ``bejar_cvk_lp_c0``
     - B1's RTL with ``eco/handshakes_lp.patch`` after its three patches,
       in build/rtl_lp_mended (design_lp_c0.json)
     - ``make mended-rtl``
   * - ``bejar_cvk_m32``
     - C0's RTL with ``eco/lattice_m32.patch`` applied to a copy of
       ``cvk_lattice`` in build/rtl_m32, and the macro wrapper
       ``rtl/cvk_sram_256x32.sv``, which only this level reads
       (design_m32.json; section "Lattice in 32-bit macros, derivative
       bejar_cvk_m32 (release 1.7)")
     - ``make m32-rtl``

Continuous integration
----------------------

``make ci`` is the test command that CI runs. It runs the following checks:

- ``signoff run --only lock,design,bench,coverage,mutants``
- the flow through placement, which fails on an unconstrained endpoint, an
  SDC line that matches nothing, an illegal macro or an unconnected supply,
  equivalence of the placed netlist with the RTL, ``signoff run --early`` on
  the placed DEF, and the layout check with its bad input
- the same for the compact derivative
- the fast grade's bench, coverage and mutants at 0.841 ns
- the bus cone proof and the reset-cycle bench, with their failing inputs
- the fast grade through placement with equivalence, ``--early`` and its
  layout checks
- each level's layout and outline checks on another level's layout, which
  must fail
- ``signoff run --early`` on the ECO level's netlist
- the kit check with its bad input
- the crossing-clear bench with its mutant, and the queue-wrap-reset bench
  with its failing input
- the patch applied to a clean copy and to an edited one
- synthesis and ``signoff run --early`` of both 1.3 revisions
- for the derivative, the clock gate patch applied to a clean copy and
  refused on the released units, the gating proof with its failing input,
  and its synthesis and ``signoff run --early``
- for release 1.5, the key field patch applied to a clean copy of the
  derivative's top and refused on the top without the clock gate patch,
  ``make cleared-fields`` and its failing input, the bench on the revision's
  RTL, ``signoff run --early`` of B0 on the derivative's synthesized
  netlist, and the revision's synthesis and ``signoff run --early``
- for release 1.6, ``signoff run --early`` of C0, since release 1.8 on its
  own synthesized netlist of the mended RTL
- for release 1.7, the lattice patch applied to a clean copy of
  ``cvk_lattice`` and refused on an edited one, the lattice bench with its
  failing input, the synthesis of ``bejar_cvk_m32`` and ``signoff run
  --early`` on its netlist, and the derate check with its failing input on
  that netlist. The reset-cycle, crossing-clear and queue-wrap-reset benches
  also run on the level's RTL.
- for release 1.8, the mended RTL of both grades, both handshake patches
  applied exactly and each refused on the other grade's units, ``make
  commit-race``, ``make sample-rearm`` and ``make status-sync-reset`` with
  their failing inputs, the bench on C0's mended RTL, and C0's synthesis.
  The directed benches of earlier releases also run on the mended RTL sets.

It ends with a line ``N passed, N failed``. Sign-off's runs in CI take 14
jobs. On a clean clone of dc354c6 with an empty HOME it ran 47 checks in
19 min 22 s (run r25). With the eight steps of release 1.5 it took 21 min
54 s (r27), so two benches left CI, each of which runs there on the same RTL
in another form and in ``make signoff`` as it is:

- the bench on the patched RTL at the standard grade (``eco2-function``):
  the fast grade's bench runs the same RTL at 841 ps in CI, and the
  sign-off of ``bejar_cvk_eco2`` and ``bejar_cvk_compact_eco`` at 909 ps;
- the bench on the derivative's RTL (``lp-function``): the revision's bench
  runs it with the four field gates added in CI, and the sign-off of
  ``bejar_cvk_lp`` and ``bejar_cvk_lp_b0`` as it is.

Without them CI ran 53 checks in 19 min 54 s on a clean clone of 37059b4
with an empty HOME (r27).

Release 1.6 adds C0's early run, and the gating proof's second job adds
about a minute. C0's placement needs B0's global placement first (about
45 s) and its own (about 65 s), so C0's placement, its layout check with
C0's chain table and that check's failing input run in ``make signoff``
(``own-checks-lp-c0``) and not in CI.

Release 1.7 adds eight steps for ``bejar_cvk_m32``. To keep CI near 20
minutes, the level's placement, its layout check and its further own checks
run in ``make signoff`` (``own-checks-m32``) and not in CI.

Release 1.8 adds eleven steps (the mended RTL, both patch checks, the
three directed benches with their failing inputs, C0's bench and C0's
synthesis), about two and a half minutes. The ECOs of release 1.8 run in
``make signoff``, not in CI, since they need their start databases. On a
clean clone of 4de05cb with an empty HOME, while a clean ``make -j 2
signoff`` built the levels beside it, CI ran 73 checks, all passed, in
31 min 25 s (r32).
On a clean clone of 62e4264, beside the clean run of r34, CI ran 73
checks, all passed, in 35 min 21 s (r34).
