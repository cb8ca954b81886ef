r04: the raw reset inside functional logic, and the crossing list
=================================================================

The crossing check of r03 reported::

   reset/vrst_n: vrst_n to u_clock_ctrl.active: stage 1 of 2
   (u_clock_ctrl.active) must feed one flip-flop of its own clock and
   nothing else, ... and 441 more

A timing trace from ``vrst_n`` with ``test_mode`` held at 0 found an
unconstrained path through one gate into the next-state logic of the clock
control::

   vrst_n -> input2990 (BUF) -> _30781_ (OA222x2) -> ... -> u_clock_ctrl.active/D

Synthesis had merged the test-mode reset bypass, ``test_mode ? !vrst_n :
plain_q1``, into an OA222 with a consensus term ``(vrst_n | !plain_q1)``. The
function does not depend on ``vrst_n`` in functional mode, but the structure
does, so a fall of the asynchronous reset reaches ordinary flops through a
path that no timing check covers. This is the hazard that the reset
synchronizer's two plain flops exist to remove. The bypass is now one
instantiated AO22 cell inside ``cvk_reset_sync``, kept by synthesis, so the
port can only reach the cell's own input (commit 82ebddf).

The same run listed the other crossings, which the configuration now names:
the one-bit handshake levels and the Gray pointers as synchronizers, with
the link-hold clears under ``gated_by``, and the parameter words, sample
rectangle, queue words and sample results as qualified data.

.. list-table::
   :header-rows: 1

   * - Run
     - crossings
     - structure
   * - r03
     - fail: 2,082 unlisted, reset/vrst_n
     - fail: unread ``ahb_htrans[0]``
   * - after the fix (``--only crossings,structure``, commit a6f8d95)
     - pass, 9 of 9
     - pass, 7 of 7, one listed unread input
