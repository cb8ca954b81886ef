Bejar-CVK design review
=======================

The plan was reviewed against the requirements before design work began, and a
second time later; the compact derivative's plan was reviewed on its own. Each finding gives its failing case, its severity, the fix
taken into the specification and the testbench run or flow run that covers
it. Runs named ``bench:NAME`` are runs of the top-level testbench
(``+test=NAME``). The result column names the run record in runs/ that
shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - With the keyer stopped, a commit had no clock to load the parameters,
       a sample armed while stopped never finished, and a gate enable
       registered on the event opened one edge late, losing the first pixel
       and the first queued lattice write.
     - serious
     - Gates open on the synchronized enable, and the frame boundary is
       applied by masking valid until the start of frame. Gates also open for
       a parameter copy, for an armed sample and for a pending queue entry,
       which is popped only after the lattice gate has been open a full cycle.
     - bench:enable, bench:idle, bench:sampler
     - pass, r05
   * - 2
     - Lattice writes applied in any cycle without a valid pixel keyed one
       line with two lattices when the source has gaps inside lines, and a
       host loading 2,048 words met ERROR after eight entries.
     - serious
     - Writes are applied only from the end of a line to the next valid pixel
       at the lookup stage, or while stopped. ``QUEUE_FREE`` paces the host.
     - bench:blanking
     - pass, r05
   * - 3
     - 4095 x 4095 shifted by 12 bits gave 4094, so no key was opaque, and
       full spill removed only 4091 of 4095.
     - serious
     - The alpha product divides by 4095 with rounding, and the spill
       product scales by SP/1023 to at most one step under the rounded
       quotient, as the specification's Combine and spill section gives.
     - bench:fullscale, model self-test
     - pass, r05
   * - 4
     - A reset of one domain cleared only its own end of the queue or the
       commit handshake, so words were lost with OKAY, unwritten slots were
       applied, or a half-written parameter set was copied.
     - serious
     - The link reset handshake clears both ends of every crossing, queue and
       parameter writes get ERROR meanwhile, and after a vclk reset the keyer
       waits for a commit and enable.
     - bench:resets
     - pass, r05
   * - 5
     - The slave's own reset synchronizer held it in reset two cycles after
       the master, so a write in the first cycle was dropped with OKAY.
     - serious
     - ``hrst_n`` resets the slave synchronously with no extra stage. Its
       release is timed as an hclk input.
     - bench:resets (access in the first cycle after each reset)
     - pass, r05
   * - 6
     - Macros clocked about 50 ps early on the rising edge needed two cycles
       for a read, against the requirement of one, and left 5 ps of hold at
       FF on 592 inputs.
     - serious
     - The macros take the inverted lattice clock, so the read fits in one
       period with half a period of hold margin at the macro inputs.
     - bench:workload (fixed latency), placed timing at SS and FF
     - pass, r05: latency 28, setup +28.2 ps at SS, hold +7.3 ps at FF
   * - 7
     - With the source removed no start of frame came, so a disable left the
       gates open at full clock power and a commit stayed pending.
     - serious
     - Disable and commit also complete after ``IDLE_CYCLES`` without a valid
       pixel and with an empty pipeline.
     - bench:enable, bench:commit, idle power run
     - pass, r05: idle power 13.1% of full load
   * - 8
     - A copy at the start of frame changed the cluster and output
       parameters under the last pixels of the previous frame.
     - serious
     - The commit tags the start-of-frame pixel and each unit loads its copy
       when that pixel reaches it.
     - bench:commit (back-to-back frames)
     - pass, r05
   * - 9
     - The kit update bans fourteen AOI and OAI cells that have no
       same-width replacement, and about 800 such instances would spend the
       5% ECO allowance.
     - serious (budget)
     - Synthesis and repair keep the platform's exclusion of sub-unit-drive
       cells, flops stay out of SLVT, and the flow counts the instances that
       the update would ban from the first synthesis on.
     - synthesis cell report, ECO change count
     - 0 banned instances at synthesis and in the final netlist, r05; the ECO swapped none and kept 100% of the frozen instances, r12

Minor points of the first review
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Fix
     - Covered by
   * - Signed matrix products with 12-bit pixels read full-scale channels as
       negative, and the CORDIC magnitude of a 13-bit vector reaches 5,793.
     - Pixels enter as 13-bit values with a zero sign bit, and saturation is
       clamped to 4095.
     - bench:fullscale, bench:random
   * - Idle power rises to about 11% of full load when the host streams
       lattice writes while stopped.
     - The idle run includes that traffic.
     - bench:idle, idle power run
   * - Static IR drop could not be estimated from the plan.
     - Measured by sign-off on the routed grid.
     - sign-off ir check

Second review
-------------

These cases were found by reading the plan and the requirements. Each held for
the plan and was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The asynchronous assertion of ``vrst_n`` reached synchronous resets and
       gate latches directly, so a fall just before a vclk edge could give a
       macro a short clock or an undefined write enable, and damage a lattice
       word that the host would keep using.
     - serious
     - The synchronizer output passes two plain vclk flops, and only their
       output drives synchronous resets and gate overrides.
     - structure of ``cvk_reset_sync``; bench:resets
     - pass, r04 and r05: the raw reset reaches only the synchronizer
   * - R2
     - An hclk reset while vclk was stopped cleared the write pointer only,
       so after vclk restarted the read side popped 13 stale entries into the
       lattice.
     - serious
     - The link reset handshake holds the hclk reset as a request until the
       vclk side has cleared its ends and acknowledged it. Queue and parameter
       writes get ERROR until then.
     - bench:link
     - pass, r05
   * - R3
     - An hclk reset during a parameter load returned the held words to their
       reset values under units that had not loaded yet, so a frame was keyed
       with a mixed set.
     - serious
     - The parameter words and the commit are kept through the hclk reset
       until the vclk side acknowledges it, which it does only after a load
       in progress has reached the last unit.
     - bench:link
     - pass, r05
   * - R4
     - After re-arming the sampler, the status still showed the previous
       done flag for several hclk cycles, so the host could read old or
       changing results.
     - serious
     - ``SAMPLE_DONE`` is cleared in hclk by the arming write and set again
       only after the synchronized done has been seen low and then high.
     - bench:sampler (status read in the transfer after arming)
     - pass, r05
   * - R5
     - The half-cycle lattice paths were timed for an exact 50% vclk duty
       cycle, so a clock high for 55% of the period would break reads that
       sign-off passed.
     - serious
     - The duty cycle at the port is specified as 48% to 52%, and paths
       between opposite vclk edges carry 18 ps of extra setup uncertainty.
     - SDC (inter-edge uncertainty), sign-off timing
     - pass, r05: setup +28.2 ps at SS with 45 ps between opposite edges

Compact derivative
------------------

The plan of the compact derivative (release 1.1) was reviewed in two ways.
The review record of the plan gave four findings, all taken. A further review
worked concrete cases from the requirements and the specification alone. It
was run on the derivative's section as it stood after the placement trials
and the first route of r15, not before them, so where a finding predicted a
layout figure the table gives the figure that r15 measured.

Findings of the review record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - 3,861 + 5,618 um2 at 53% is exactly the released core of 17,885 um2,
       so any smaller die raises the starting utilization, and a smaller
       ``bejar_cvk`` could not pass its own outline requirement.
     - serious
     - The derivative is a level of its own, with its own locked limits and
       outline requirement (1.25:1, die at most 15,120 um2, about 65%
       starting utilization). ``bejar_cvk`` and ``bejar_cvk_eco`` keep 53%
       and 18,471 um2 and rebuild unchanged.
     - sign-off goal ``die_area_um2``, own check outline,
       ``make released-unchanged``
     - pass, r15 and r16: die 15,109.5 um2; released final DEFs
       byte-identical
   * - C2
     - The layout check held every macro at N with pins west and the
       utilization at 53%, so a mirrored pair or the 65% outline would fail
       it.
     - medium
     - The layout check and the outline check read the targets of the level
       that they judge.
     - ``make layout-check``, ``layout-check-other``, ``outline-other`` at
       both levels (in CI)
     - pass, r15: each passes on its own level and fails on the other's
   * - C3
     - The 1.0 LEF holds ``MACRO bejar_cvk`` of 151.686 x 121.770 um; the
       derivative's would hold a cell of the same name and other size and
       pins, and a chip library with both resolves by read order.
     - medium
     - The derivative's hand-off views carry ``bejar_cvk_compact``; sign-off
       still judges the design as ``bejar_cvk``, the module of the locked
       testbench.
     - own checks renamed-gds and handoff-timing on the renamed views
     - pass, r15
   * - C4
     - At 1.5:1 the 65% core gives a die of 15,120.2 um2 (15,124.0 snapped),
       over the goal, and the ends of a 1.0 to 1.5 range leave a 14.6 um
       band or 29.9 um of side width.
     - low
     - The aspect is fixed at 1.25:1, where the die is 15,109.5 um2.
     - own check outline (1.25:1 within 1%)
     - pass, r15: 1.2451:1

Findings of the case review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - The 24 um band (2,064 um2) was estimated to hold about 1,450 um2 of
       interpolation, lattice index, selects and cluster distance, 75% after
       placement, and up to 98% if the placer also put the hclk register
       file there.
     - serious
     - Not taken as proposed (cluster distance and register file moved out by
       regions). The placement judgement measures the band instead.
     - ``make place-judge``, routed band density
     - pass, r15: the band holds 1,166 um2 of cells (56%, frozen band 49%),
       8.7% of its routing cells at 80% or more, no overflow, 0 DRC
   * - D2
     - Placed vclk slack of +5 to +16 ps left little for skew, OCV and the
       added capacitance, and the RC basis of the trials was not stated.
     - medium
     - The plan states that every stage uses the updated kit's RC. No setup
       margin beyond the SDC's was added to the flow.
     - sign-off slack
     - pass, r15: +25.9 ps at SS after routing
   * - D3
     - The IR figure was asserted, not derived; with 1.4 to 1.6 times the
       current density the frozen 1.32% could grow to about 2.1%.
     - medium
     - The plan gives the frozen figure and the expected range.
     - sign-off ir check
     - pass, r15: 1.23% (est.)
   * - D4
     - The plan held the derivative to every limit of ``bejar_cvk`` and then
       set 65% and 15,120 um2, and the checks held 53% and N orientation.
     - medium
     - The plan names the locked limits as the source of the outline, and
       says that 53% and N are replaced for this level alone; the checks
       read each level's targets (C2).
     - as C2
     - pass, r15
   * - D5
     - The views that are handed over are renamed after sign-off, so that
       set was never signed off under its own name.
     - medium
     - Not taken: the locked testbench and limits judge ``bejar_cvk``, and
       the specification keeps that name for sign-off. The renamed GDS is
       compared with the signed-off one, and the renamed netlist, SPEF and
       SDC are timed against sign-off's figures.
     - own checks renamed-gds and handoff-timing
     - pass, r15
   * - D6
     - The plan kept the channels for the selects, which the soft blockages
       keep the placer out of, and for hold buffers, which the macro pins do
       not need.
     - low
     - The channels are kept for wires and repair buffers; the selects are
       placed in the band.
     - placed layout
     - r15: 138 cells stand in the channels beside the macros, mostly
       inverters and flip-flops placed there by legalization next to the
       band
   * - D7
     - The reason given for 1.25:1 (1.5:1 breaks the die goal) depends on
       rounding: rounded to the nearest rows the 1.5:1 die is 15,113 um2.
     - low
     - The plan states that 1.25:1 is required and gives the 14.6 um band at
       1.5:1 as the cost of the other aspect.
     - own check outline
     - pass, r15
   * - D8
     - The area basis (3,861 against 3,858.2 um2) and the rounding of the
       computed outline were not stated, and neither was ``WEIGHT_BITS``.
     - low
     - The plan names Liberty area, rounding to the nearest site and row,
       the resulting 2,500 sites by 400 rows, and ``WEIGHT_BITS`` 8.
     - floorplan log, own check outline
     - pass, r15
   * - D9
     - About 134 pins were estimated for the south edge west of the macro
       rows, a pitch of 0.18 um.
     - low
     - Not taken: the south edge holds 106 pins (the AHB address is 12
       bits), 0.23 um apart over 24 um, close to the frozen 0.26 um.
     - sign-off routing, DRC
     - pass, r15
   * - D10
     - The plan called the chain layout the same in all levels, but the
       order follows placement, and it named two of the three corners.
     - low
     - The plan says which chain properties carry over and names SS, TT and
       FF with their roles.
     - own check scan-shift, layout check scan chains
     - pass, r15

Fast speed grade
----------------

The plan of the fast speed grade (release 1.2) was reviewed in two ways.
The review record of the plan gave four findings, all taken. A further
review worked concrete cases from the requirements and the specification
alone. It was run on the grade's section as it stood after the judgement run
of r17, the change of the grade's RTL and its first route, not before that
change, so where a finding asked for a layout figure the table gives the
figure that r19 measured.

Findings of the review record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The lattice rows costed the macro at 218 and 50 ps without the 10%
       derate of its typical-only view, which leaves 137 ps, not 159 ps, for
       the select, wire and setup of the read half at 0.841 ns.
     - serious
     - Both lattice rows include the derate: 322 ps to the macro, 137 ps
       from it, less OCV.
     - placed and routed timing of the two halves, reported apart
       (``make place-judge``, ``make routed-paths``)
     - pass: read half +35.5 ps placed (r17), +39.6 ps routed; address half
       +105.5 ps routed (r19)
   * - E2
     - On the updated kit a path with 80 ps of slack at 909 ps on the
       installed kit can end at about -8 ps at 841 ps, so the released
       timing does not tell which paths to fix.
     - serious
     - The paths to fix are taken from the released RTL placed and timed at
       0.841 ns with the updated kit.
     - the judgement run, with the endpoints tabulated by unit and stage
     - done, r17: no vclk endpoint failed; six hclk endpoints from
       ``hrst_n`` did
   * - E3
     - The release 1.0 core holds exactly 53% of the first synthesis, so any
       upsizing or added driver raises the grade's starting utilization.
     - minor
     - The grade keeps the outline, and its starting utilization is reported,
       not adjusted.
     - own check outline with the grade's targets
     - pass, r19: 53.3%
   * - E4
     - ``hrst_n`` took the catch-all budget of 40% of the hclk period (1.0 ns),
       while the fabric releases it from a register on an hclk edge like the
       AHB inputs (1.25 ns).
     - minor
     - The grade's limits give ``hrst_n`` 1.25 ns. The released levels keep
       their limits, and their ``hrst_n`` slack at 1.25 ns is reported.
     - the grade's port budget check, and a timing report of the released
       databases
     - pass at the grade after its RTL change (r17, r19); released
       databases -170.0, -170.3 and -165.7 ps at 1.25 ns (r18)

Findings of the case review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - The read half leaves about 27 ps beyond the planned select and wire,
       and the inverter ahead of the macro clock pins (15 to 25 ps, est.)
       and 5% OCV on the macro access could take it, unseen by placed timing
       with ideal clocks.
     - serious
     - Not taken as proposed (an earlier insertion target for the macro
       sinks). The routed read half is reported apart, with the tree and
       OCV in.
     - ``make routed-paths``, sign-off slack
     - pass, r19: +39.6 ps at SS; the macro figures stay estimates
   * - F2
     - The decision to move no stage and duplicate no driver rested on
       placed slack (+18.6 ps), before the tree and routing.
     - serious
     - The grade was taken to routed, extracted timing before its RTL was
       settled, and the plan states r17's settings (OCV and uncertainty
       in, ideal clocks).
     - sign-off slack
     - pass, r19: worst vclk setup +19.8 ps at SS (CORDIC)
   * - F3
     - Each bit of the weight ``fs`` drives about 140 loads across the band
       in the first interpolation stage, and one register per bank pair
       would cut that to 35.
     - minor
     - Not taken: no weight path was among the failing or nearest paths.
       ``WEIGHT_BITS`` stays 8.
     - ``make routed-paths``
     - pass, r19: the worst interpolation path (+23.3 ps) starts at the read
       registers, not at a weight
   * - F4
     - The reason for 1.25 ns on ``hrst_n`` holds for the released levels
       too, so either their 1.0 ns is a relaxed target or the grade's change
       is not needed.
     - serious
     - Taken in part: the released levels stay as released, their slack at
       1.25 ns is reported, and the integration notes ask the parent to
       deliver ``hrst_n`` within 1.0 ns to them.
     - r18, the integration notes
     - open for the released levels: -165.7 to -170.3 ps at 1.25 ns
   * - F5
     - The grade's response in the cycle in which ``hrst_n`` first falls is
       defined nowhere, and the locked bench does not exercise it.
     - serious
     - The interface states the response of both RTL variants in that
       cycle. A directed bench checks it on both.
     - ``make reset-cycle``, ``reset-cycle-bad`` (in CI)
     - pass: released refuses a queue write with ``ahb_hresp`` 1 and then
       0, since the reset clears the second cycle; the grade answers OKAY;
       neither queues it
   * - F6
     - The idle ratio does not scale with vclk alone: hclk power stays and
       leakage rises with SLVT, and 50% more leakage would give 16.1%
       (illustration).
     - minor
     - Measured on the routed grade at 841 ps.
     - own check idle-power
     - pass, r19: 12.6% (13.1% at release 1.0)
   * - F7
     - The IR estimate of 1.43% leaves out capacitance and leakage; 1.4 to
       1.6% expected.
     - note
     - The sign-off figure is quoted.
     - sign-off ir check
     - pass, r19: 1.40% (est.)
   * - F8
     - The enable registers are clocked 100 to 150 ps (est.) after the gates,
       not a few picoseconds; about 560 ps would still be left.
     - note
     - The routed slack is quoted.
     - ``make routed-paths``, sign-off gating check
     - pass, r19: +435.3 ps at SS
   * - F9
     - The SLVT share was given at synthesis only.
     - minor
     - It is judged after routing.
     - own check slvt-share
     - pass, r19: 27.5%
   * - F10
     - 53.3% must be judged with a tolerance, and the check seen to fail.
     - minor
     - The outline check holds the target within 1 point and fails on
       another level's layout.
     - own check outline, ``make outline-other`` (in CI)
     - pass, r19
   * - F11
     - The shared SDC changes a file that the released levels read.
     - minor
     - At the standard grade the SDC sets the released constraints, and the
       released final DEFs must rebuild byte-identical.
     - ``make released-unchanged``
     - pass, r19
   * - F12
     - The register-to-register row is the period less uncertainty; the
       logic budget after clock-to-output and setup is about 670 ps.
     - note
     - The table's heading says what its figures are before.
     - none
     - noted

Reset path ECO (release 1.3)
----------------------------

The plan of the ECO revisions (plan, section "Reset path ECO (release 1.3)")
was reviewed in two ways before the ECO's stages were written. The design
review record of the release gave five findings, three taken and two
rejected on the design's own reset scheme. A further review worked cases
from the requirements and the plan alone, in operation, at resets and mode
changes, against the budgets, the ECO rules and the method; it gave eight
findings (G1 to G8). Nothing was run for that review.

Findings of the review record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The compact derivative carries the released RTL, so its path from
       ``hrst_n`` to ``ahb_hresp`` has 2500 - 1250 - 1250 - 75 = -75 ps
       before any gate at the fabric's 1.25 ns (r18: -165.7 ps), though it
       passes its own 1.0 ns.
     - serious
     - Taken: the compact database gets the same ECO as
       ``bejar_cvk_compact_eco`` with its own locked limits, ``hrst_n``
       under the AHB entry; the integration notes say which revision of
       each cell name takes 1.25 ns.
     - that level's port budget check at sign-off, ``make feco-hrst``
     - see r21
   * - R2
     - First AHB transfer lost after ``hrst_n``, on the assumption of a
       two-stage synchronizer on ``hrst_n``.
     - serious (reported)
     - Rejected: the hclk registers take ``hrst_n`` as a synchronous reset,
       and the interface specification accepts a transfer in the first
       cycle after ``hrst_n`` ends. No change.
     - the bench's access in the first cycle after each reset, run on the
       patched RTL by every level's bench
     - see r21
   * - R3
     - The 95% rule counted from the ECO database alone lets the kit
       update's changes and this ECO's add up past 5% of the frozen
       instances (1,000 + 600 changed: 98.0% against the ECO database,
       94.6% against the frozen one).
     - serious
     - Taken: ``bejar_cvk_eco2`` is counted against both, and the record
       gives both.
     - own checks unchanged-share and unchanged-share-frozen
     - see r21
   * - R4
     - Lattice write lost in a vclk reset, on reading the registered link
       reset as the link hold delayed by one flop.
     - moderate (reported)
     - Rejected: the link reset is formed from the request register and
       the request and acknowledge synchronizers and equals the link hold
       whenever ``hrst_n`` is high, so both change on the same edge.
     - the directed case of a queue write whose data phase falls in the
       first hclk cycle of a vclk reset alone, ending with ERROR on every
       level's RTL (``make reset-cycle``)
     - see r21
   * - R5
     - With only the ECO's patch changing the expectation, the fast grade's
       response in the first reset cycle would rest on one bench and the
       released levels' on another.
     - moderate
     - Taken: one directed bench sets the expected response by variant,
       the patched one for the fast grade and both revisions, the released
       one for the released levels.
     - ``make reset-cycle`` on both RTL variants, ``make reset-cycle-bad``
     - see r21

Findings of the case review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - G1
     - Random patterns alone are unlikely to see the six changed outputs:
       they differ only with ``hrst_n`` low, the link reset's registers at
       0, a queue write or a STATUS read in the data phase and a count
       above 0, about 2^-14 of the patterns. The cone stage would copy
       nothing, and the old path would show only at the final equivalence.
     - serious
     - Taken: patterns only propose. Each point that looks equal, and
       each start net that a cone reuses, is proved equal by ABC's
       combinational equivalence check, which found the points that the
       patterns missed if any; an undecided check fails the stage. The
       stage fails unless the changed points are exactly those of
       ``eco/hrst_path.points``. The edited database is proved equal to the
       patched netlist at every point before repair (stage 2_verify).
     - stages 1_cones and 2_verify; sign-off equiv and rtl
     - see r21
   * - G2
     - The scan shift and the unknowns-after-reset run would only see RTL,
       where no chain exists, while the ECO rewires logic among chain 7's
       flops.
     - moderate
     - Taken as already planned: both own checks run on each revision's
       final netlist, with the chains as routed.
     - own checks scan-shift and x-after-reset of both revisions
     - see r21
   * - G3
     - No test checks the behaviour that changes: the response in the first
       hclk cycle of ``hrst_n`` and in the first cycle of a vclk reset.
     - moderate
     - Taken: the directed bench covers the queue write and the STATUS read
       in the cycle in which ``hrst_n`` first falls and the queue write in
       the first cycle of a vclk reset alone, on both RTL variants. Not
       taken: the same cases on the revisions' netlists; their equivalence
       with the patched RTL stands in.
     - ``make reset-cycle``; sign-off rtl
     - see r21
   * - G4
     - After an ``hrst_n`` with a wrapped queue, the reset write pointer
       and the link request cross in separate synchronizers, and the vclk
       side might pop a stale entry before the request arrives.
     - moderate (the released design, not this ECO)
     - Rejected after reading the RTL: the register file keeps the queue's
       write pointer while ``hrst_n`` is low and until the vclk side has
       acknowledged the link request (``keep_write`` in ``cvk_ahb_regs``),
       so the pointer does not move before the vclk side holds its end
       clear, which is the fix that the finding proposes. The directed
       bench ``make queue-wrap-reset`` now covers the case on the released
       and the patched RTL, with the link request reaching vclk on time and
       one edge late, and fails when ``keep_write`` is cut and the pointer
       clears at once (``make queue-wrap-reset-bad``).
     - ``make queue-wrap-reset``, ``queue-wrap-reset-bad`` (in CI); the
       queue's Gray-step assertion in every bench run
     - rejected
   * - G5
     - Hold repaired to 10 ps in the flow's extraction has landed 2 to 3 ps
       lower at sign-off (frozen: 7.3 ps).
     - minor
     - Taken: ends whose fan-in the ECO changed are repaired to 15 ps and
       the rest to 12.5 ps, judged again on the extracted routed wires.
       The first runs at 10 and 11 ps left 9.7 and 9.9 ps at sign-off on
       the ECO database (r21).
     - sign-off hold at FF
     - see r21
   * - G6
     - The shared SDC now takes ``hrst_n``'s budget from ``HRST_BUDGET``; a
       level whose configuration lacked it would be timed at 1.0 ns without
       notice, as its DEF would not change.
     - minor
     - Not taken as proposed: sign-off's port budget check compares each
       level's SDC with its locked limits, in which the fast grade and both
       revisions carry ``hrst_n`` under the AHB entry, so a missing setting
       fails there; the released levels' DEFs are checked byte for byte.
     - sign-off constrained and sdc checks, ``make released-unchanged``
     - see r21
   * - G7
     - The margin claim of +501.4 ps rests on a placement with ideal clocks,
       not on a routed start database.
     - minor
     - Taken: the plan says that the figure is a placed one, and the repair
       stage times the ``hrst_n`` paths on each revision after global
       routing; ``make feco-hrst`` times them on the final databases.
     - repair stage log, ``make feco-hrst``
     - see r21
   * - G8
     - ``bejar_cvk_eco2`` hands off as ``bejar_cvk`` with other timing arcs
       than release 1.0, which no physical check tells apart.
     - minor
     - Not taken: each revision replaces its start level's views at
       integration by design, in a folder of its own, and the integration
       notes state the arcs that differ.
     - integration notes
     - noted

Idle power recovery (release 1.4)
---------------------------------

The plan of the low-power derivative (plan, section "Idle power recovery
(release 1.4)") was reviewed before its RTL was written. The cases were
worked through the gated register file in operation, at resets, errors and
mode changes, and against the budgets. The design review record of the
release gave five findings, four taken and one rejected on the released
reset scheme. The results of the covering checks stand in the derivative's
run record.

Findings of the review record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - H1
     - The plan decoded each gate's enable from the address phase register
       and the port ``ahb_hwrite``, which in a data phase belongs to the
       next transfer. A lattice push followed by a STATUS read (the host's
       pacing loop) left the entry's gate closed while the ungated write
       pointer advanced, and the vclk side applied a stale entry. A read
       followed by a write opened a read register's gate.
     - serious
     - Taken: each enable is the load enable of the patched RTL, formed
       from registers with the ERROR conditions in it and ORed with the
       registers' own reset term. ``ahb_hwrite`` is never used.
     - the locked bench's back-to-back write and read transfers on the
       derivative's RTL and netlists, and ``make gating-proof``, with
       ``gating-proof-bad`` planting an enable that takes ``hwrite`` and
       seeing the proof fail
     - taken
   * - H2
     - The plan kept the port registers of the AHB inputs on ungated leaves
       and did not count the gated registers among them, although the staged
       parameters, the sampler rectangle and the staging words capture
       ``ahb_hwdata`` and take ``hrst_n``, and the read-back registers
       launch ``ahb_hrdata``. A gate's delay does not track a clock
       buffer's from SS to FF, so a tree balanced at one corner spreads at
       the other, and ``hrst_n`` has about 1.0 ns to a gate's enable, not a
       period.
     - moderate
     - Taken: the plan names the gated registers as port registers, the
       tree is balanced across gated branches and ungated leaves at SS and
       at FF, each gate is placed at the centre of its registers, and
       ``hrst_n`` is timed to the gates' enables.
     - sign-off's port budget and port skew checks in ``func`` at SS and FF
       on the derivative
     - taken
   * - H3
     - ``hrst_n`` during a parameter copy, on the reading that the staged
       set takes its defaults at the first hclk edge of the reset while the
       vclk side still loads a committed set unit by unit, leaving a mixed
       set in vclk.
     - moderate (reported)
     - Rejected: the released design keeps the parameter registers and a
       pending commit until the vclk side has acknowledged the link reset,
       and the parameters' gates open on that delayed term
       (``link_release``). No change beyond H1.
     - the resets in each cycle of a transfer between clocks, rerun by
       sign-off on the derivative's RTL
     - rejected
   * - H4
     - The breakdown that sized the saving was read on the frozen layout,
       while the target is set from the compact revision, and leakage was
       listed beside groups that already hold it.
     - minor
     - Taken: the groups are stated with their leakage, and the breakdown
       is read again on the routed compact revision, with the same
       windows, before the design changes.
     - run record r23 (the baseline on the routed compact revision)
     - done, r23: 1.854 mW idle, hclk registers 0.566 mW (the gated
       groups 0.535 mW), hclk tree 0.250 mW
   * - H5
     - The plan said that synthesis gates the register file's hclk
       enables, which the released netlists do not do. Gating by synthesis
       in the derivative would also gate the data phase registers.
     - minor
     - Taken: the plan states that the released design gates nothing on
       hclk. The derivative has only its instantiated gates, and synthesis
       may not insert any.
     - the clock gate count of the derivative's synthesis record, 39 (the
       three vclk root gates and the 36 new ones)
     - taken

The review also found sound the group counts (1,117 hclk flops, 600 of them
in queue entries), the targets' ratios (1.39 mW is 25% below 1.854 mW and
9.6% of 14.535 mW), the timing of the enables from registers within one
hclk period at SS, hold on the enable paths at FF, the resets with the reset
term in the enable, the queue crossing behind the Gray write pointer, scan
with every gate open in ``shift``, and the area of the gates in the compact
outline.

Metal-only revision (release 1.5)
---------------------------------

The plan of the base B0 and its metal-only revision B1 (plan, section
"Metal-only revision (release 1.5)") was reviewed. The design review record
of the release gave three findings, all taken. The results of the covering
checks stand in the run record r26.

Findings of the review record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - J1
     - The plan aimed at no change above M4, but the locked limits kept only
       the ports, base layers, clock tree, pins, pin order and outline.
       Routing the ``key_valid`` net (24 new AND inputs along about 100 um
       of the east strip) and 48 reconnected key nets with the router alone
       moves neighbouring wires and clock trunks, possibly on M5 to M7.
       Sign-off would then pass with up to 17 masks remade, and a moved trunk
       of an output branch shifts clock arrivals where hold has 12.3 ps.
     - serious
     - Taken: the locked limits of ``bejar_cvk_lp_b1`` also hold the wires
       and vias of V4 to M9. The ECO routes the changed nets with every
       other net held, in a session started from the mapped DEF in which
       every other signal net is a special net with its wires as special
       wires. Only the changed nets' wiring is spliced back.
     - sign-off's frozen check on B1; ``make gds-layer-diff``, with
       ``gds-layer-diff-bad`` adding a square on M6, which must show M6
       changed
     - taken, r26: no change on V4 to M9; changed layers M2, V1, V2, M3,
       V3 and M4
   * - J2
     - With every spare protected from sizing and repair, the 57 spare
       flip-flops stop the base's build, because the tree builder halts on a
       protected flip-flop. With their clocks tied low instead, a later
       revision that needs a flop must connect its clock, which adds a sink
       that the clock tree check of a metal revision refuses.
     - moderate
     - Taken: only the combinational spares and the tie cells are
       protected. Each spare flip-flop's clock is connected in the base to
       the nearest leaf of its region's clock, so the tree builder balances
       it. Its data is tied low, its output left open, and it is on no scan
       chain.
     - the base's clock tree; sign-off's frozen clock tree check on B1
     - taken, r26: 4,009 vclk and 1,125 hclk sinks, the spare flip-flops
       among them; no clock tree change in B1
   * - J3
     - The plan gave the fields as 0 from the first vclk edge of a
       ``vrst_n`` reset. When ``vrst_n`` falls just before an edge, the
       asynchronously asserted synchronizer output reaches the valid chain's
       synchronous reset too late for that edge, so ``key_valid`` and the
       fields stay live one cycle more.
     - minor
     - Taken: the interface states the behaviour from the first vclk edge
       at which the synchronized reset is seen. The synchronizer has two
       plain stages after its three asynchronous ones, so that edge is the
       third after ``vrst_n`` falls, or the fourth when the first plain
       stage misses a late fall.
     - the bench's check with ``+cleared_fields`` that ``key_valid`` and
       the fields are 0 at the third edge after each fall of ``vrst_n``,
       which sign-off runs on the revision's RTL and netlists in all 12 of
       its runs; three falls in the resets test, 1 ps after an edge, within
       the period and 1 ps before the next edge; ``make cleared-fields``,
       with ``cleared-fields-bad`` seeing it fail on the derivative's RTL
     - taken, r26: all 12 runs pass on B1's RTL and netlists, and every
       run fails on the derivative's RTL

Finding after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - J4
     - ``gating-proof-bad`` passed when the proof on the planted fault (the
       ``LAT_DATA_HI`` gate's enable ANDed with ``hwrite``) ended undecided,
       as one CI run of release 1.5 did. An undecided proof does not show
       that the fault is found, and the same cause could leave the good
       proof undecided. The cause was not load or the time limit: each run
       took about 10 s of its 1,200 s. The register-by-register proof finds
       the differing ``lat_data_hi`` bits but cannot pair the clock gates,
       so its verdict rested on a search for a trace from power-up that gets
       a share of time and found one in one CI run of three and in none of
       more than ten later runs.
     - moderate
     - Taken: the proof runs two jobs. The register-by-register job is
       budgeted in steps on 4 threads, so its end no longer depends on load,
       and must prove the derivative. A second job compares the designs from
       reset with the registers free and refutes the fault with a trace to
       ``ahb_hrdata``. ``gating-proof-bad`` requires that refutation with
       its counterexample and differing registers only in ``lat_data_hi``,
       and fails on an undecided verdict.
     - ``make gating-proof`` and ``gating-proof-bad``, in CI; the failing
       input seen to fail with the second job's time cut to 15 s
     - taken, r28: three runs of each, one under load, all decided
       (counterexample at ``ahb_hrdata[11]``)

Scan and hold recovery, revision C0 (release 1.6)
-------------------------------------------------

The plan of the revision C0 (plan, section "Scan and hold recovery, revision
C0 (release 1.6)") was reviewed. The design review record of the release gave
four findings, all taken. The results of the covering checks stand in the run
record r28.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - K1
     - A chip wired and timed for B1 shifts chain 6 on vclk. In C0
       ``scan_in[6]`` and ``scan_out[6]`` belong to hclk flip-flops, whose
       mean arrival at FF is about 98 ps against vclk's 123 ps, so
       ``scan_out[6]`` changes about 25 ps earlier than a vclk-balanced
       capture expects, and with separate shift clocks the link is an
       untimed crossing. The plan called C0 a drop-in and kept release
       1.4's rule that the chains keep their domains and port mapping, which
       the layout check hard-coded.
     - serious
     - Taken: C0 is a drop-in for the abstract and functional timing, not
       for scan. Its chain table replaces both chain rules for C0, the SDC
       times chain 6 against hclk in ``shift`` when ``SCAN_MAP`` is ``c0``,
       the layout and scan shift checks read the level's table, and the
       integration notes tell a chip to move chain 6 to its hclk shift
       source and its patterns to the new map.
     - ``make own-scan-shift`` on C0's final netlist with its table, and
       ``own-selftest-scan-chains`` failing it with the released one;
       ``layout-check-chains-bad``; sign-off's ``shift`` timing
     - taken, r28
   * - K2
     - A rule that a flip-flop's SI must come from one whose clock arrives
       no earlier forces each chain to visit its leaves in arrival order,
       unrelated to position, with hops of tens of um on functional ``QN``
       nets. Stitching only after the tree would also leave the scan nets
       out of the placement judgement.
     - moderate
     - Taken: a link may come from a flip-flop whose clock arrives at most a
       window W earlier, W derived from the library, the uncertainty and the
       derate (6 ps), and within W the order follows location. The flip-flops
       of one clock leaf form one stretch of a chain. Chains are stitched at
       placement and only reordered after the tree.
     - C0's placement judgement; the scan link length of the layout check
       and of the reorder; the hold buffer table
     - taken, r28
   * - K3
     - C0's vclk could reach the pixel registers 10 ps later at FF than
       B0's, which a plain 10 ps tolerance allows. The released levels keep
       10.0 to 12.3 ps of hold at FF at the AHB and pixel inputs, and flat
       timing reads hold a few ps worse than the block alone, so the chip's
       hold at ``pix_rgb`` would fall to about zero, which the block's own
       sign-off cannot see.
     - moderate
     - Taken: at FF the mean arrival at the input port registers is no
       later than B0's and at most 10 ps earlier; every other mean arrival
       at the port registers is within 10 ps of B0's at SS and FF.
     - ``make clock-arrival-dropin`` on C0 against B0, for both clocks, and
       ``clock-arrival-dropin-bad`` with hclk delayed by four buffers
     - taken, r28
   * - K4
     - The plan faulted B0 for missing the 10% balance and then gave a
       split of 658 against 559 flip-flops, 15% apart.
     - minor
     - Taken: for C0 the 660 maximum replaces the 10% balance, and the
       chains of one clock are balanced within two flip-flops.
     - the chain table (``flow/chains_c0.tcl``) in the layout and scan
       shift checks
     - taken, r28: 658 or 659 on vclk, 558 and 559 on hclk

The review also found sound the split of 3,949 vclk flip-flops into six
chains and 1,117 hclk flip-flops into two, and a cell area of about
4,487 um2 against the goal of 4,520 um2 if the hold repair area falls to
100 um2.

Lattice in 32-bit macros, derivative bejar_cvk_m32 (release 1.7)
----------------------------------------------------------------

The plan of the derivative (plan, section "Lattice in 32-bit macros,
derivative bejar_cvk_m32 (release 1.7)") was reviewed. The design review
record of the release gave three findings, all taken. The results of the
covering checks stand in the run record r30, "Derivative with sixteen 32-bit
macros".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - L1
     - The plan put the sixteen macros at 48 mW in the IR analysis, about
       C0's figure for eight. Sign-off adds 3 mW to each macro's own Liberty
       power of about 3.06 mW, so sixteen macros draw about 97 mW and the
       block about 103 mW against C0's 54.7 mW. Scaled by current, C0's drop
       of 1.10% becomes about 2.1%, and more locally, because with C0's
       macro grid of 2.7 um pitch each narrow macro's current passes through
       half as many M5 straps as a wide macro's. The drops of a chip's levels
       add.
     - serious
     - Taken: the plan gives the corrected figures, and the M5 pitch over the
       narrow macros is set from an estimate of the drop before the grid is
       kept (1.35 um). The integration notes give the supply current against
       C0's.
     - sign-off's IR check on the derivative; ``make ir-estimate``; the
       integration notes
     - taken, r30: sign-off's IR drop 1.94% (VDD) and 1.85% (VSS) against the estimate's 1.94% and 1.78% scaled from C0; the estimate gave 2.23% and 1.89% at 2.7 um
   * - L2
     - The M5 straps stand at 5.4 um pitch with VSS 2.7 um after VDD, and
       rows lose a tap halo of 1 um on each side of a channel. A channel of
       5 um, which keeps C0's row of 86.88 um from its west end at 25.16 um,
       leaves rows of 3 um that VSS straps cross and VDD straps miss. The
       channel pitch of 21.72 um lies within 0.12 um of four strap pitches,
       so all eight channels miss VDD alike.
     - moderate
     - Taken: the channel is derived from the strap pitch and phase and the
       tap halo (7.56 um), and each channel row is crossed by both supplies,
       which the floorplan script and the layout check's rule "channel
       supplies" check. The placement judgement checks the narrower east
       strip against the density of its cells.
     - sign-off's power grid check; the layout check, with
       ``layout-check-supplies-bad`` removing the VDD straps of one channel;
       the placement judgement
     - taken, r30: all eight channels crossed by VDD and VSS, the layout check passes and fails its bad input, sign-off's grid check passes; no overflow at the placement judgement, east strip 0.4% of its map cells at 80% or more
   * - L3
     - Files outside ``cvk_lattice`` named the wide macro: the SDC's derate
       (``get_lib_cells */fakeram_256x64``), the macro grid, the floorplan's
       bank query, the libraries, the updated kit's copy and sign-off's
       design file. In the derivative the macro grid would match no
       instance. With the wide macro's library still loaded, the derate
       would match a library cell but no instance, and the read's second
       half would be timed with 229 ps of access instead of 240 ps, up to
       11 ps short.
     - moderate
     - Taken: each names the level's lattice macro once
       (``LATTICE_MACRO``) or finds it by query. A derate that matches no
       instance fails the own check derate.
     - the own check derate, with ``own-selftest-derate`` naming the other
       macro; the released levels' byte-identical rebuild
     - taken, r30: the derate check passes on the derivative's netlists (32 macro matches) and fails when the SDC names the 64-bit macro; the released levels' rebuild is in run record r31
