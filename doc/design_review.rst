Bejar-CVK design review
=======================

The plan was reviewed against the requirements before design work began, and a
second time later. Each finding gives its failing case, its severity, the fix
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
     - Both products divide by 4095 or 1023 with rounding, as the
       specification's Combine and spill section gives.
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
