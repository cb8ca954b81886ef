r17: the fast speed grade, where the time goes before any change
=================================================================

The released RTL was synthesized with the updated kit at the grade's vclk of
841 ps and placed in the release 1.0 floorplan, with scan flops, scan
stitching, clock gates, 5% on-chip variation and the SDC's uncertainty in,
and judged by ``make place-judge`` (commit c41c073, ``design_fast.json``
naming the released RTL). The clocks are ideal at this stage. The table of
endpoints below decided the RTL work.

Synthesis at 841 ps
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released RTL
   * - cells
     - 27,565 (27,557 standard cells and 8 macros)
   * - flip-flops, clock gates
     - 5,069, 3
   * - LVT, SLVT, RVT
     - 73.1%, 26.9%, 0%
   * - banned by the kit update
     - 0
   * - standard-cell area by LEF
     - 3,923.8 um2
   * - starting utilization at the release 1.0 outline
     - 53.4%

Synthesis reported that hclk missed its 2,500 ps by 171 ps, on a path from
``hrst_n`` to ``ahb_hrdata[8]``.

Placement judgement
-------------------

::

   timing vclk: WNS 23.9 ps, TNS 0.0 ps, 0 failing endpoints
   timing hclk: WNS -143.6 ps, TNS -842.1 ps, 6 failing endpoints
   cells: 28786 placed, 437 buffers, LVT 10935, RVT 9456, SLVT 8395 (29.2%)
   global route usage and overflow (H/V/total): Total 2080602 312656 15.03% 0 / 0 / 0
   judge setup ss vclk: WNS 18.6 ps, TNS 0.0 ps, 0 failing endpoints
   judge setup ss hclk: WNS -143.3 ps, TNS -839.7 ps, 6 failing endpoints
   judge hold ff vclk: WNS -9.8 ps, TNS -293.8 ps, 37 failing endpoints
   congestion core: median 50%, at or above 80/90/100%: 1.6/0.0/0.0% of cells

Hold is judged before any hold repair, which the clock tree stage does.

Endpoints by unit and stage
---------------------------

``scripts/endpoint_table.py`` groups the endpoints with less than 50 ps of
setup slack at SS after global route. All 234 such endpoints are listed by
the run; the failing ones and each unit's worst are below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit
     - Start
     - End
     - Endpoints
     - Failing
     - Worst (ps)
   * - hclk
     - port
     - ``hrst_n``
     - ``ahb_hresp``
     - 1
     - 1
     - -143.3
   * - hclk
     - port
     - ``hrst_n``
     - ``ahb_hreadyout``
     - 1
     - 1
     - -142.4
   * - hclk
     - port
     - ``hrst_n``
     - ``ahb_hrdata[11:8]``
     - 4
     - 4
     - -138.6
   * - vclk
     - u_interp
     - ``u_lattice.bank_data``
     - ``node18``
     - 40
     - 0
     - +18.6
   * - vclk
     - u_cordic
     - ``y_stage``
     - ``y_stage``
     - 15
     - 0
     - +21.1
   * - vclk
     - u_output
     - ``back_copy``
     - ``spill_term25``
     - 8
     - 0
     - +25.3
   * - vclk
     - u_cluster
     - ``excess18``
     - ``soft19``
     - 12
     - 0
     - +29.1
   * - vclk
     - u_matrix
     - ``coef_copy``
     - ``level3``
     - 5
     - 0
     - +30.8
   * - vclk
     - u_lattice
     - macro read data
     - ``bank_data``
     - 50
     - 0
     - +35.5

The lattice's two half-period paths apart:

.. list-table::
   :header-rows: 1

   * - Half
     - Endpoints under 50 ps
     - Failing
     - Worst (ps)
   * - address registers to the macros
     - 0
     - 0
     - none under 50 ps
   * - macro read data to the read registers
     - 50
     - 0
     - +35.5

No vclk endpoint fails. The weights' fan-out to the 21 multipliers does not
show as a cause: the worst interpolation path starts at the read registers,
and the weight stages (``weight_h18``, ``weight_l19``) have 27 ps and more.

The failing hclk paths
----------------------

::

   Startpoint: hrst_n (input port clocked by hclk)
   Endpoint: ahb_hresp (output port clocked by hclk)
                     1250.0 1250.0 v input external delay
        5    3.7   23.0    7.3 1257.3 v hrst_n (in)
        3    3.6   15.4   24.9 1282.2 v rebuffer1505/Y (BUFx3_ASAP7_75t_SL)
        1    1.4   24.3   15.0 1297.2 ^ _33146_/Y (OAI21x1_ASAP7_75t_SL)
        1    5.3   14.7   20.4 1317.6 ^ rebuffer1375/Y (BUFx6f_ASAP7_75t_SL)
                   14.8    0.7 1318.3 ^ ahb_hresp (out)
                          -75.0 2425.0   clock uncertainty
                        -1250.0 1175.0   output external delay
                               -143.3   slack (VIOLATED)

The grade gives ``hrst_n`` the AHB budget of 1.25 ns, and the AHB outputs
have 1.25 ns as well, so a combinational path from one to the other has
-75 ps before its first gate. The released RTL holds such a path: the link
hold (``!hrst_n | link_reset``) clears the lattice queue's free count
combinationally, and the count drives the queue-full refusal, so
``ahb_hresp`` and ``ahb_hreadyout``, and ``STATUS.QUEUE_FREE`` on
``ahb_hrdata[11:8]``. No placement can mend it, and at the released 1.0 ns
budget it had about 100 ps to spare.

Fix
---

The grade's copies of the register file and the queue
(``rtl/fast/cvk_ahb_regs.sv``, ``rtl/fast/cvk_lattice_queue.sv``) move the
mask to the register file: the queue's count leaves the queue unmasked, and
the register file masks it with the registered ``link_reset``. From the first
hclk edge with ``hrst_n`` low, ``h_req`` and so ``link_reset`` are 1, so the
two differ only in the cycle in which ``hrst_n`` first falls, before any
register has seen it. In that cycle a queue write is answered OKAY and
dropped, as every other write in that cycle is, instead of ERROR, and
``STATUS.QUEUE_FREE`` reads the count instead of 0. The structural check
``make bus-cone`` proves that the grade's RTL holds no combinational path
from ``hrst_n`` or an AHB input to an AHB output, and fails on the released
RTL. The locked bench passed on the grade's RTL at 0.841 ns (16 of 16 runs,
``signoff run --only design,bench``).

No stage was moved and no driver duplicated in vclk, since no vclk endpoint
failed. The margin after the clock tree and routing decides whether that
holds, and is in the sign-off record.

After the change
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released RTL
     - Grade's RTL
   * - standard cells after synthesis
     - 27,557
     - 27,580
   * - SLVT after synthesis
     - 26.9%
     - 26.8%
   * - placed vclk WNS at SS (ps)
     - +18.6
     - +7.2
   * - placed hclk WNS at SS (ps)
     - -143.3
     - +501.4
   * - global-route overflow
     - 0
     - 0
   * - core routing cells at 80% or more
     - 1.6%
     - 2.9%

The placed vclk slack moved by 11 ps with a change in hclk logic alone, which
is the placer's variation seen in r15, not a cause. The worst placed vclk
endpoints after the change are in the CORDIC (``up_stage`` to ``hue13``,
+7.2 ps), the matrix (``channel2`` to ``level3``, +9.2 ps) and the output
stage (+12.5 ps). The run met the rule for routing (no overflow, placed vclk
no worse than -10 ps), so it went on to route.

First route
-----------

The flow's own timing after routing (the layout's extraction, before
sign-off)::

   final setup ss vclk: WNS 14.2 ps, TNS 0.0 ps, 0 failing endpoints
   final setup ss hclk: WNS 468.1 ps, TNS 0.0 ps, 0 failing endpoints
   final hold ff vclk: WNS 11.2 ps, TNS 0.0 ps, 0 failing endpoints
   final hold ff hclk: WNS 13.1 ps, TNS 0.0 ps, 0 failing endpoints

Not checked here: sign-off's own timing and every other check, which are in
the sign-off record.
