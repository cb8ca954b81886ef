r06: surviving mutants and the RTL freeze
=========================================

The mutation check of r05 (default draw) left five survivors. The bench was
sharpened for each, with the RTL unchanged, and the check was run again
(``--only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 7
     - the clock control's copy of ``IDLE_CYCLES`` follows the register
       without a commit
     - caught by ``enable``: a new ``IDLE_CYCLES`` written without a commit
       must not change when a disabled keyer stops or an idle commit loads
   * - 107
     - one bit of one queue entry is written by every push
     - caught by ``blanking``: eight distinct words are queued while none
       can be applied, and every node of them is keyed exactly, in four
       rounds that give every slot bit both values (a sweep of all 1,800 such
       faults in a scratch copy let none through)
   * - 15
     - the vclk reset is released after two edges instead of three
     - caught by ``link``: a long ``vrst_n`` is released at 24 phases of
       hclk and ``LINK_RESET`` is read back to back
   * - 0
     - the hclk copy of the sample done flag is not cleared by ``hrst_n``
     - not seen at the ports: the copy differs only while ``hrst_n`` is low
       and for two edges after it, when no transfer is taken and ``STATUS``
       reads its reset value; a new sample can be armed only once
       ``LINK_RESET`` is 0, a whole acknowledge later
   * - 30
     - the synchronized sample arm reads 1 while the link is held
     - not seen at the ports: the spurious arm ends with the link hold, the
       hclk arm is 0 then, and a real arm always comes later as an edge of
       its own; samples armed during, just after and frames after a reset
       all read correctly

.. list-table::
   :header-rows: 1

   * - Draw
     - All (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - default, r05
     - 86.7%
     - 95.0%
     - 0, 7, 15, 30, 107
   * - default, after
     - 28 of 30
     - 20 of 20
     - 0, 30
   * - seed 2, before
     - 27 of 30
     - 16 of 20
     - 8, 9, 15, 91, 100, 101, 104
   * - seed 2, after
     - 28 of 30
     - 18 of 20
     - 8, 9, 91, 101

The second draw was answered in the same way.

.. list-table::
   :header-rows: 1

   * - Survivor (seed 2)
     - Change
     - Answer
   * - 15
     - the test-mode reset bypass is lost
     - caught by ``resets``: in scan capture a fall of ``vrst_n`` must clear
       ``key_valid`` at the first vclk edge
   * - 100
     - the sampler misses a re-arm that follows the cleared arm by one edge
     - caught by ``sampler``: vclk is stepped edge by edge around the
       re-arm, and the new sample must complete with the model's sums
   * - 104
     - the hclk side releases the queue before its read-pointer copy is clear
     - caught by ``link``: hclk is stopped one to three edges after a long
       ``hrst_n`` while vclk runs, and no older word may come back into the
       lattice
   * - 8
     - one read-pointer synchronizer flop is not cleared during the hold
     - not seen at the ports: the vclk side clears its read pointer before it
       acknowledges, so that flop is already 0 whenever the hold ends
   * - 9
     - the raw valid bit of the input register resets to 1
     - not seen at the ports: the false pixel has no sof and always reaches
       the sampler before the sof that starts a sample, which resets the
       column count
   * - 91
     - the eol bit of the first lookup stage resets to 1
     - not seen at the ports: it reaches ``key_eol`` only while
       ``key_valid`` is 0, when the key outputs hold no defined value
   * - 101
     - the sampler's gate reason is inverted
     - not seen within the specification: its one effect is on a start of
       frame within 4 vclk cycles of the arm, where the order is free

RTL freeze
----------

The RTL is frozen at commit 50bf8be. The last changes before it were called
for by these reports:

- the reset bypass as one kit cell (r04, crossings ``reset/vrst_n``);
- the Cb and Cr sums, the queue's free count during a link reset and the
  assertions' guards (bench runs resets, enable, sampler and link, which
  failed on them).

A later change of rtl/ needs a reason from a report, a review or a failing
test.

The bench's ``resets`` run, started with Verilator's random register values
(``+verilator+rand+reset+2``), stops at 2 ns on RTL assertions in
``cvk_ahb_regs`` and ``cvk_clock_ctrl`` that see random state before any
reset has acted. The sign-off runs use no random start on the RTL, and its
gate-level runs have no assertions, so this is not seen there. It is left as
it is.
