r03: first clock tree, route and whole sign-off
===============================================

The placed database of r02 was taken through the clock tree, routing, fill,
the GDS merge and one whole ``signoff run`` (10 min 21 s), at the commit that
added those stages (70868eb, before the crossing and bench fixes). Each
problem below was found in a run of this pass and fixed before the next.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - hclk setup -745.9 ps on 1,111 shift paths in the flow
     - the flow took the case analysis off ``scan_en`` to repair shift hold,
       and the SDC gives ``scan_en`` a vclk input delay
     - the flow's own constraints false-path ``scan_en``; +582.5 ps
   * - fill stopped with DPL-0050, no filler for an SLVT gap
     - only RVT fillers were given
     - decap and filler cells of all three threshold voltages
   * - ``port_buffers``: 81 ports meet logic with no buffer
     - no stage buffered the ports
     - ``buffer_ports`` at the start of the clock tree stage
   * - hold +2.0 ps at sign-off
     - the flow repaired hold to zero
     - hold repair aims 10 ps above zero; +7.7 ps, setup +26.9 ps
   * - power: the netlist reader refused a cell and a net of one name
     - scan stitching named each ``scan_en`` buffer and its net alike
     - the net is named ``NAME_net``
   * - drc: M7.W.2 (13) and V6.S.1-2-3 (5,592)
     - the via stacks from M6 to M8 left M7 pieces along whole straps and
       V6 cuts 34 nm apart
     - M7 straps join M6 to M8 at their crossings, with V6 and V7 cut
       pitches; 0 and 0 in the windows that sign-off judged

The sign-off verdict was SIGNOFF FAIL with 19 checks passed. Every layout,
deck and timing check passed::

   setup_slack_ns 0.030283 (func SS), hold_slack_ns 0.008537 (FF)
   clock_skew_ns 0.0164, port_skew_ns 0.0074, clock_slew_ps 30.1
   drc_violations 0 (19,982 markers of stock rules not judged)

What failed lay outside the layout. The bench did not build yet, so bench,
coverage, mutants, gatesim, power, ir and goals had nothing to judge.
``structure`` named the unread ``ahb_htrans[0]``, and ``crossings`` found
2,082 crossings without an entry and a path from ``vrst_n`` to ordinary
flops (r04).

DRC ran on 42 of 208 windows, as sign-off draws them, and the figures of 0
above are for those windows only. A count of the grid's M7 and via rules over
the whole GDS was made by a script that is not in the project, so it can't be
repeated from here and is not claimed.
