Bejar-CVK interface specification
=================================

This document specifies what is seen at the ports and registers of
``bejar_cvk``. The arithmetic of the key is given in the Bejar-CVK
specification, sections Datapath and Reference model.

The derivative ``bejar_cvk_m32`` of release 1.7 holds the lattice in sixteen
32-bit macros instead of eight 64-bit ones. Its behaviour at every port is
that of the revision ``bejar_cvk_lp_c0``, with the same ports, pins, timing
budgets and scan map (``c0``). Where this document names C0, the statement
holds for ``bejar_cvk_m32`` as well.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``vclk``
     - in
     - 1
     -
     - west
     - video clock, 1.1 GHz, duty cycle 48% to 52%
   * - ``vrst_n``
     - in
     - 1
     - async
     - west
     - video reset, active low
   * - ``pix_valid``
     - in
     - 1
     - vclk
     - west
     - a pixel is present
   * - ``pix_sof``
     - in
     - 1
     - vclk
     - west
     - first pixel of a frame
   * - ``pix_eol``
     - in
     - 1
     - vclk
     - west
     - last pixel of a line
   * - ``pix_rgb``
     - in
     - 36
     - vclk
     - west
     - R in bits 35 to 24, G in 23 to 12, B in 11 to 0
   * - ``key_valid``
     - out
     - 1
     - vclk
     - east
     - a key is present
   * - ``key_sof``, ``key_eol``
     - out
     - 1
     - vclk
     - east
     - ``pix_sof`` and ``pix_eol`` of the keyed pixel
   * - ``key_alpha``
     - out
     - 12
     - vclk
     - east
     - 4095 is opaque foreground
   * - ``key_fg``
     - out
     - 36
     - vclk
     - east
     - spill-suppressed foreground, channels as ``pix_rgb``
   * - ``key_shadow``
     - out
     - 10
     - vclk
     - east
     - shadow level
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 400 MHz
   * - ``hrst_n``
     - in
     - 1
     - hclk
     - south
     - fabric reset, active low, released on an hclk edge
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - hclk
     - south
     - AHB-Lite slave select, direction and bus ready
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - south
     - byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - south
     - transfer type
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - south
     - transfer size, only word (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - south
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - slave ready and response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - vclk (bits 0 to 6), hclk (bit 7); C0 and ``bejar_cvk_m32``: vclk (0
       to 5), hclk (6, 7)
     - south
     - one scan chain a bit (section "Scan chains")

Pixels and keys
---------------

A pixel is taken on every rising edge of vclk at which ``pix_valid`` is 1.
There is no backpressure. ``pix_sof`` and ``pix_eol`` are read only with
``pix_valid``. A line ends with the pixel that has ``pix_eol``, and a frame
begins with the pixel that has ``pix_sof``. Gaps of any length may lie between
pixels, inside a line as well as between lines.

While the keyer is running, each accepted pixel gives exactly one key 28 vclk
cycles later: a pixel sampled at rising edge *n* is sampled by the mixer with
``key_valid`` at edge *n* + 28. ``key_alpha``, ``key_fg``, ``key_shadow``,
``key_sof`` and ``key_eol`` hold no defined value while ``key_valid`` is 0,
except in the revisions ``bejar_cvk_lp_b1`` and ``bejar_cvk_lp_c0`` and the
derivative ``bejar_cvk_m32`` (section "Cleared key fields").
The key stream always begins with a pixel that has ``key_sof``, so the mixer
receives whole frames unless the source itself stops inside a frame.

Keyer start and stop
~~~~~~~~~~~~~~~~~~~~

Setting ``CTRL.ENABLE`` starts the keyer. The clock gates open as soon as the
synchronized enable is seen, and the first accepted pixel is the next pixel
with ``pix_sof``. A keyer that is enabled and waits for its first start of
frame counts as running. Clearing ``CTRL.ENABLE`` stops the keyer at the next
pixel with ``pix_sof``, which is not keyed, or at once when no valid pixel has
arrived for ``IDLE_CYCLES`` cycles. The pipeline then drains for its latency
and the gates close. The idle time has run out once ``IDLE_CYCLES``
consecutive cycles have had no valid pixel, so a pixel after exactly
``IDLE_CYCLES`` empty cycles finds it run out.

The keyer acts on the synchronized level of ``ENABLE`` at the start of frame
or the idle time, so a clear undone before then has no effect. A keyer that
still waits for its first start of frame stops as soon as it sees the clear.
The enable takes 2 to 3 vclk cycles to cross, so a start of frame less than 4
vclk cycles after the end of the write's data phase may or may not be the
first one that the change acts on.

After a vclk reset the keyer does not start until a commit has completed
(``STATUS.RELOAD`` reads 1 until then), because the reset returns the vclk
copies of the parameters to their reset values.

Cleared key fields
~~~~~~~~~~~~~~~~~~

The revision ``bejar_cvk_lp_b1`` of release 1.5, the revision
``bejar_cvk_lp_c0`` of release 1.6 that follows it, and the derivative
``bejar_cvk_m32`` of release 1.7 clear the key's control fields between keys,
for a mixer that does not qualify them by ``key_valid``. ``key_alpha``,
``key_shadow``, ``key_sof`` and ``key_eol`` are 0 in every vclk cycle in
which ``key_valid`` is 0. This holds in gaps of the stream, while the keyer
is stopped and its gates are closed, and in a vclk reset from the first vclk
edge at which the synchronized reset is seen (section "Resets" gives that
edge). ``key_fg`` still holds no defined value
while ``key_valid`` is 0. The latency of 28 cycles, the throughput and every
key value while ``key_valid`` is 1 are those of the other levels.

.. list-table::
   :header-rows: 1

   * - Level
     - ``key_alpha``, ``key_shadow``, ``key_sof``, ``key_eol`` while
       ``key_valid`` is 0
     - ``key_fg`` while ``key_valid`` is 0
   * - ``bejar_cvk_lp_b1`` (revision B1), ``bejar_cvk_lp_c0`` (revision C0),
       ``bejar_cvk_m32``
     - 0
     - undefined
   * - ``bejar_cvk_lp_b0`` (base B0) and every earlier level
     - undefined, holding whatever the pipeline left
     - undefined

``hrst_n`` alone does not act on ``key_valid`` or on the fields, which stay
0 whenever ``key_valid`` is 0. In scan shift the outputs are not defined, on
every level.

Scan chains
-----------

With ``test_mode`` and ``scan_en`` at 1, each ``scan_in`` bit feeds one chain
and each ``scan_out`` bit ends it, at a 10 ns shift period. ASAP7's scan
flip-flop has only an inverted output, so a bit leaves a chain inverted once
for every stage it passed. Each chain shifts on one clock.

.. list-table::
   :header-rows: 1

   * - Levels
     - Chains on vclk
     - Chains on hclk
     - Longest chain
   * - every level through release 1.5, B0 and B1 among them
     - 0 to 6, 564 or 565 flip-flops each
     - 7, 1,117 flip-flops
     - 1,117 flip-flops, 11.17 us a load
   * - ``bejar_cvk_lp_c0`` (revision C0), ``bejar_cvk_m32``
     - 0 to 5, 658 or 659 flip-flops each
     - 6 and 7, 558 and 559 flip-flops
     - 659 flip-flops, 6.59 us a load

Chain 6 therefore shifts on vclk in B1 and on hclk in C0. The order of the
flip-flops within a chain follows each level's layout, so test patterns are
made for each level from its netlist.

AHB-Lite slave
--------------

The slave accepts a transfer in the cycle in which ``ahb_hsel`` and
``ahb_hready`` are 1 and ``ahb_htrans`` is NONSEQ (2) or SEQ (3). IDLE and
BUSY transfers get a zero-wait OKAY and change nothing. Every accepted
transfer is a single word:

- An OKAY response has no wait state. Read data is driven in the data phase.
  Write data is taken in the data phase, and the register changes at the end
  of it, so a read in the next transfer returns the new value.
- An ERROR response takes two cycles, with ``ahb_hreadyout`` at 0 and then 1
  and ``ahb_hresp`` at 1 in both. A write that ends with ERROR changes no
  register but the sticky error bit named below.

A transfer ends with ERROR when:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the register map;
- it writes a read-only register;
- it writes a parameter register or ``COMMIT`` while a commit is pending;
- it writes ``LAT_DATA_HI`` while the queue is full;
- it writes a parameter register, ``COMMIT``, ``SAMPLE_CTRL`` or
  ``LAT_DATA_HI`` while the link is in reset (``STATUS.LINK_RESET``);
- it writes ``SAMPLE_CTRL``, ``SAMPLE_X`` or ``SAMPLE_Y`` while a sample is
  armed and not done.

The response is decided in the address phase, before the write data is
known, so a refused ``SAMPLE_CTRL`` write ends with ERROR whatever its data.

Refused writes to ``LAT_DATA_HI`` set ``STATUS.QUEUE_ERROR``. Refused writes
to the parameter registers, ``COMMIT``, ``SAMPLE_CTRL``, ``SAMPLE_X`` and
``SAMPLE_Y`` set ``STATUS.PARAM_ERROR``. Other refused writes set neither bit.
Reads never end with ERROR inside the map.

Register map
------------

Addresses are byte offsets. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x43564B31
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ENABLE
     - 0
   * - 0x008
     - ``STATUS``
     - RO, W1C on [4:3]
     - [0] ACTIVE, [1] COMMIT_PENDING, [2] SAMPLE_DONE, [3] QUEUE_ERROR,
       [4] PARAM_ERROR, [5] LINK_RESET, [6] RELOAD, [7] SAMPLE_ARMED,
       [11:8] QUEUE_FREE
     - 0x00000840 after both resets, once the link reset handshake is over.
       After ``hrst_n`` alone, ACTIVE and RELOAD show the vclk side.
   * - 0x00C
     - ``COMMIT``
     - RW
     - [0] write 1 to request a commit; reads COMMIT_PENDING
     - 0
   * - 0x010
     - ``SAMPLE_CTRL``
     - RW
     - [0] write 1 to arm; reads SAMPLE_ARMED. [1] reads SAMPLE_DONE
     - 0
   * - 0x014
     - ``SAMPLE_X``
     - RW
     - [11:0] first column X0, [27:16] last column X1
     - 0
   * - 0x018
     - ``SAMPLE_Y``
     - RW
     - [11:0] first line Y0, [27:16] last line Y1
     - 0
   * - 0x01C
     - ``SAMPLE_COUNT``
     - RO
     - [24:0] pixels accumulated
     - 0
   * - 0x020, 0x024
     - ``SUM_Y_LO``, ``SUM_Y_HI``
     - RO
     - sum of Y, bits 31:0 and 63:32
     - 0
   * - 0x028, 0x02C
     - ``SUM_S_LO``, ``SUM_S_HI``
     - RO
     - sum of S
     - 0
   * - 0x030, 0x034
     - ``SUM_CB_LO``, ``SUM_CB_HI``
     - RO
     - sum of Cb, two's complement, sign-extended to 64 bits
     - 0
   * - 0x038, 0x03C
     - ``SUM_CR_LO``, ``SUM_CR_HI``
     - RO
     - sum of Cr, as Cb
     - 0
   * - 0x040
     - ``LAT_INDEX``
     - RW
     - [10:0] word index {bank, word} of the next queued write
     - 0
   * - 0x044
     - ``LAT_DATA_LO``
     - RW
     - [31:0] bits 31:0 of the lattice word
     - 0
   * - 0x048
     - ``LAT_DATA_HI``
     - RW
     - [31:0] bits 63:32; a write queues the word and increments ``LAT_INDEX``
     - 0

The parameter registers follow. Each holds the value that the next commit
loads.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
     - Reset
   * - 0x100 to 0x120
     - ``M00``, ``M01``, ``M02``, ``M10``, ``M11``, ``M12``, ``M20``, ``M21``,
       ``M22``
     - [13:0] matrix coefficient, signed, 4096 is 1.0
     - 871, 2929, 296, -469, -1579, 2048, 2048, -1860, -188
   * - 0x124 to 0x12C
     - ``OFF0``, ``OFF1``, ``OFF2``
     - [13:0] row offset, signed
     - 0
   * - 0x130 to 0x138
     - ``CENTER_Y``, ``CENTER_H``, ``CENTER_S``
     - [11:0] backing centroid
     - 0
   * - 0x13C
     - ``WEIGHTS``
     - [7:0] WY, [15:8] WH, [23:16] WS, 16 is 1.0
     - 0x101010
   * - 0x140
     - ``INNER``
     - [17:0] inner boundary
     - 0
   * - 0x144
     - ``OUTER``
     - [17:0] outer boundary
     - 0x3FFFF
   * - 0x148
     - ``GAIN``
     - [15:0] soft alpha slope, 4096 is 1.0
     - 4096
   * - 0x14C to 0x154
     - ``BACK_R``, ``BACK_G``, ``BACK_B``
     - [11:0] backing color
     - 0
   * - 0x158
     - ``IDLE_CYCLES``
     - [19:0] vclk cycles without a valid pixel that count as no video
     - 0xFFFFF

Negative coefficients and offsets read back sign-extended to 32 bits. A write
stores the field's bits and ignores the rest.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ACTIVE
     - the keyer's gates are open for keying (starting, running or draining),
       as synchronized into hclk
   * - 1
     - COMMIT_PENDING
     - set by a commit request, cleared within 5 hclk cycles and 3 vclk
       cycles after the load completes
   * - 2
     - SAMPLE_DONE
     - 0 from the arming write until the sampled frame is complete, set
       within 16 vclk cycles and 3 hclk cycles after the pixel that completes
       the sample
   * - 3
     - QUEUE_ERROR
     - sticky, set by a refused ``LAT_DATA_HI`` write
   * - 4
     - PARAM_ERROR
     - sticky, set by a refused write to a parameter register, ``COMMIT``,
       ``SAMPLE_CTRL``, ``SAMPLE_X`` or ``SAMPLE_Y``
   * - 5
     - LINK_RESET
     - a link reset handshake is in progress and the crossings are held
       clear. ACTIVE and RELOAD still follow the vclk side.
   * - 6
     - RELOAD
     - the vclk side has been reset and waits for a commit
   * - 7
     - SAMPLE_ARMED
     - set by the arming write, cleared when SAMPLE_DONE is set
   * - 11:8
     - QUEUE_FREE
     - free queue entries, 0 to 8; reads 0 while LINK_RESET is 1

Commit
------

A write of 1 to ``COMMIT`` requests that the parameter registers be loaded
into the vclk copies. ``COMMIT_PENDING`` is set at once and cleared when the
last unit has loaded. Every key is computed with one parameter set:

- While the keyer runs, the new set applies from the first accepted pixel with
  ``pix_sof`` that arrives after the request has been synchronized into vclk
  (2 to 3 vclk cycles after the write). That whole frame, and later ones, use
  the new set, and the frames before keep the old one. A start of frame within
  4 vclk cycles of the write may or may not be the first.
- While the keyer is stopped, or when it runs but no valid pixel has arrived
  for ``IDLE_CYCLES`` cycles and no pixel is in the pipeline, every unit loads
  at once. The pipeline is empty 32 cycles after the last accepted pixel. A
  start of frame accepted in a cycle in which both hold takes the tagged load
  instead.
- The load completes within 40 vclk cycles of the tagged start of frame, or
  of the synchronized request when it loads at once.

The backing sampler converts pixels with the matrix copy that is loaded at
the time.

Backing sampler
---------------

Writing 1 to ``SAMPLE_CTRL`` arms the sampler. ``SAMPLE_DONE`` reads 0 from
that write until the sample is complete, and the results read 0 while it is 0.
The sampler works whether or not the keyer runs.

The sampler counts pixel positions from the raw pixel stream: the pixel with
``pix_sof`` is column 0 of line 0, each valid pixel advances the column, and
the pixel after one with ``pix_eol`` starts column 0 of the next line. Both
counts stop at 4095. Sampling starts at the first pixel with ``pix_sof`` that
arrives after the arm has been synchronized into vclk. It accumulates every
pixel with X0 <= column <= X1 and Y0 <= line <= Y1: the count, and the sums
of its Y, S, Cb and Cr. The sample is complete at the pixel with ``pix_eol``
on line Y1, or at the next pixel with ``pix_sof``, whichever comes first. The
results are then held until the sampler is armed again.

The arm takes 2 to 3 vclk cycles to cross, so a start of frame less than 4
vclk cycles after the end of the write's data phase may or may not be the
first. The arm is passed on only once hclk has seen the previous sample's
done signal fall in vclk, at most 3 hclk cycles and 4 vclk cycles after
``SAMPLE_DONE`` was set. An arm written earlier crosses from then.

The host forms the centroid from the results. The mean hue comes from the
mean Cb and Cr, since hue cannot be averaged directly.

Lattice loading
---------------

The lattice is written one 64-bit word at a time through an 8-entry queue.
The host writes ``LAT_INDEX`` once, then ``LAT_DATA_LO`` and ``LAT_DATA_HI``
for each word. The write to ``LAT_DATA_HI`` queues the word at ``LAT_INDEX``
and increments ``LAT_INDEX``, which wraps from 2047 to 0. ``QUEUE_FREE`` gives
the entries that the host can still write, and the host paces its writes by
it. A write that finds the queue full ends with ERROR, changes nothing and sets
``QUEUE_ERROR``. A write is never stalled, because a stopped video clock would
hang the fabric.

Entries are applied in order. An entry is applied while the keyer is stopped,
or in blanking: from the cycle after a pixel with ``pix_eol`` has entered the
lookup stage until the next valid pixel enters it. Valid gaps inside a line
are not blanking. Every pixel of a line is therefore keyed with the same
lattice. An entry is applied no earlier than one full cycle after the lattice
clock gate has opened for it. It is applied within 6 vclk cycles once it has
been written and the keyer is stopped or in blanking, the next ones one a
cycle, and ``QUEUE_FREE`` counts it within 2 hclk cycles.

In ``bejar_cvk_m32`` each bank holds its nodes in two 32-bit macros, one
node a word. The two nodes of a host word differ only in s[1] (Bejar-CVK
specification, section "Lattice layout"). The node with s[1] = 0
(``LAT_DATA_LO``, bits 31:0) is stored in the bank's lower macro and the node
with s[1] = 1 (``LAT_DATA_HI``, bits 63:32) in its upper macro, at the same
word address. A host word write still replaces both nodes. Nothing of this
is visible at the ports.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lattice write and pixel read on one bank
     - never in the same cycle; a write uses only a cycle in which no valid
       pixel enters the lookup stage
   * - lattice write and the line being keyed
     - every key of a line uses the lattice as it was when the line's first
       pixel entered the lookup stage
   * - parameter write and pending commit
     - the write ends with ERROR, changes nothing and sets PARAM_ERROR
   * - commit request and start of frame in the same few cycles
     - the order is free: the frame uses either the old or the new set,
       whole
   * - commit request and disable
     - the commit completes, at the next start of frame, at the idle time or
       once the keyer has stopped
   * - sample arm and a frame in progress
     - the sample starts at the next start of frame; the frame in progress is
       not sampled
   * - ``SAMPLE_CTRL``, ``SAMPLE_X`` or ``SAMPLE_Y`` write while armed and not
       done
     - ERROR, nothing changes, PARAM_ERROR is set
   * - ``LAT_DATA_HI`` write with the queue full
     - ERROR, nothing queued, ``LAT_INDEX`` unchanged, QUEUE_ERROR set
   * - AHB transfer during ``hrst_n``
     - no transfer is accepted; ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0
   * - AHB transfer during a vclk reset or a link reset handshake
     - register reads and writes act, except that queue, parameter, commit and
       ``SAMPLE_CTRL`` writes end with ERROR until LINK_RESET is 0
   * - AHB transfer in the first cycle after ``hrst_n`` ends
     - accepted; it acts as any transfer during a link reset handshake

Resets
------

The two resets are independent. Each clears its own domain, and the link reset
handshake clears the crossings between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``hrst_n`` alone
     - asserted at one rising edge of hclk
     - Every register takes its reset value at that edge, except that the
       parameter registers and a pending commit are kept until the vclk side
       has acknowledged the link reset, and then take their reset values.
       Queue entries not yet applied are lost. ``CTRL.ENABLE`` is 0, so the
       keyer stops at the next frame boundary or idle time. The parameters
       already loaded in vclk are kept. A sample in progress is abandoned.
   * - ``vrst_n`` alone
     - low for one vclk period
     - Asserted asynchronously, released 5 vclk edges after ``vrst_n`` rises.
       ``key_valid`` is 0 from the third vclk edge after ``vrst_n`` falls,
       the first at which the synchronized reset is seen, or from the fourth
       when ``vrst_n`` falls so close before an edge that the synchronizer's
       first plain stage misses it. A zero-delay simulation always gives the
       third. The vclk
       copies of the parameters take their reset values, the keyer stops and
       RELOAD is set. In hclk, ``CTRL.ENABLE`` is cleared, a pending commit is
       cancelled, queue entries not yet applied are lost and a sample in
       progress is abandoned. A completed sample keeps ``SAMPLE_DONE`` and its
       results. The lattice contents are kept.
   * - both
     - as each
     - both effects

The minimum lengths are short because no pipeline or handshake relies on the
reset's length: each domain's synchronous resets act within the stated edges,
every vclk gate is forced open while the vclk reset is active, and the link
reset handshake completes on its own after both resets have ended. With both
clocks running it completes within 4 hclk cycles and 8 vclk cycles of the
later release, or within 5 hclk cycles and 4 vclk cycles of the end of a
parameter load that an hclk reset found under way, whichever is later.
``LINK_RESET`` reads 1 until then. Either clock may stop and start again at
any time, and every handshake waits for it. After a reset, a domain whose
peer's clock is stopped therefore keeps answering queue and parameter writes
with ERROR.

The fast speed grade (``bejar_cvk_fast``) and the reset path ECO revisions
(``bejar_cvk_eco2``, ``bejar_cvk_compact_eco``) give ``hrst_n`` 1.25 ns of the
hclk period, as the AHB inputs have, so no AHB output depends on it
combinationally. They clear the queue's free count for the AHB response and
``STATUS.QUEUE_FREE`` with the registered link reset, which is 1 from the
first hclk edge with ``hrst_n`` low. The levels therefore differ only in the
hclk cycle in which ``hrst_n`` first falls, before that edge:

.. list-table:: Response in the hclk cycle in which ``hrst_n`` first falls
   :header-rows: 1

   * - Level
     - ``hrst_n`` budget
     - ``LAT_DATA_HI`` write whose data phase falls in that cycle
     - ``STATUS.QUEUE_FREE`` read in that cycle
   * - ``bejar_cvk``, ``bejar_cvk_eco``, ``bejar_cvk_compact`` (released)
     - 1.0 ns
     - refused: ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1 in that cycle; the
       reset at the next edge clears the second cycle of the ERROR
       response, which reads ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0
     - 0
   * - ``bejar_cvk_fast``, ``bejar_cvk_eco2``, ``bejar_cvk_compact_eco``
     - 1.25 ns
     - ends with OKAY and is not queued, as every other write in that cycle
     - the queue's count

In every other cycle all six levels answer alike. In particular, in a vclk
reset alone, with ``hrst_n`` high, the hclk side sees the reset when the
synchronized link request arrives, and a ``LAT_DATA_HI`` write whose data
phase falls in the first hclk cycle of that link reset ends with ERROR
(``ahb_hreadyout`` 0 then 1, ``ahb_hresp`` 1 in both cycles) and is not
queued on every level, since the link reset and the link hold are equal
while ``hrst_n`` is high. ``make reset-cycle`` runs a directed bench of both
cases on the released and on the patched RTL, each with the response of its
level.
