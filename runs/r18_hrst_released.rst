r18: hrst_n at the AHB budget on the released databases
========================================================

The released levels give ``hrst_n`` an input delay of 40% of the hclk
period (1,000 ps). The fabric releases ``hrst_n`` from a register on an
hclk edge, like the AHB inputs, so its budget should be the AHB budget of
1,250 ps. The three released databases were timed again with that budget.
Their limits, constraints and databases were not changed.

``scripts/hrst_budget.tcl`` was run in one OpenROAD session (4 threads) for
each level and corner. Each session reads the level's final DEF with its
kit's LEFs, the Liberty of the corner (the installed kit for the frozen
database, the updated copy for the ECO and compact levels) and sign-off's
SPEF of that corner. It then sources the SDC in func mode on the built tree,
as sign-off does, with clocks propagated and on-chip variation. Paths from
``hrst_n`` are reported at the released budget first. The ``-max`` input
delay of ``hrst_n`` is then set to 1,250 ps against the reference pin that
the SDC took from ``at_mean_arrival hclk``, and the paths are reported
again. The ``-min`` delay stays 0.

At the released budget the figures equal sign-off's to the 0.1 ps printed: the
worst setup at SS (``ahb_hrdata[10]``, +80.0, +79.7 and +84.3 ps) and the
worst hold at FF (+25.1, +25.2 and +28.7 ps), and the reference pin of each
level and corner is the one that sign-off chose. The per-port slacks at
1,250 ps are sign-off's less exactly 250 ps.

At 1,250 ps six output ports fail setup at every level, with no register
among the failing endpoints. Hold does not change, because it depends on the
``-min`` delay only.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner, check
     - ``hrst_n`` budget
     - Worst slack
     - Failing endpoints
     - Endpoint kinds
   * - frozen
     - SS, setup
     - 1,000 ps
     - +80.0 ps
     - 0
     -
   * - frozen
     - SS, setup
     - 1,250 ps
     - -170.0 ps
     - 6
     - ports ``ahb_hrdata[11:8]``, ``ahb_hresp``, ``ahb_hreadyout``
   * - frozen
     - FF, hold
     - 1,000 and 1,250 ps
     - +25.1 ps
     - 0
     -
   * - ECO
     - SS, setup
     - 1,000 ps
     - +79.7 ps
     - 0
     -
   * - ECO
     - SS, setup
     - 1,250 ps
     - -170.3 ps
     - 6
     - the same six ports
   * - ECO
     - FF, hold
     - 1,000 and 1,250 ps
     - +25.2 ps
     - 0
     -
   * - compact
     - SS, setup
     - 1,000 ps
     - +84.3 ps
     - 0
     -
   * - compact
     - SS, setup
     - 1,250 ps
     - -165.7 ps
     - 6
     - the same six ports
   * - compact
     - FF, hold
     - 1,000 and 1,250 ps
     - +28.7 ps
     - 0
     -

The ports fail at SS by 146 to 170 ps (frozen), 146 to 170 ps (ECO) and
151 to 166 ps (compact). Setup fails at FF as well, by 116 to 129 ps. The
worst register endpoint from ``hrst_n`` keeps at least 433 ps of setup
slack at SS at 1,250 ps (``u_ahb_regs.idle_cycles[3]`` in the frozen and ECO
databases, ``u_ahb_regs.gain[10]`` in the compact one).

The failing path is combinational. ``link_hold`` (``!hrst_n | link_reset``)
holds the lattice queue, whose free count is then 0. The count is read back
on ``ahb_hrdata[11:8]`` and makes a push refused, which drives ``ahb_hresp``
and ``ahb_hreadyout``. With 1,250 ps in, 1,250 ps out and 75 ps of setup
uncertainty the path has -75 ps before any cell, and its five cells add
about 95 ps at SS. No placement or sizing can close it. It needs a register
between ``hrst_n`` and the response, or a smaller budget; the fast grade
takes the register, its link reset (r17). The frozen
database at SS, at 1,250 ps::

   1250.0 1392.2 v input external delay
      1.5 1393.7 v hrst_n (in)
     22.1 1415.8 v input2881/Y (BUFx3_ASAP7_75t_SL)
     11.3 1427.2 ^ _32161_/Y (INVx6_ASAP7_75t_SL)
     10.6 1437.8 v _32162_/Y (NOR2x1_ASAP7_75t_SL)
     25.1 1462.9 v _32215_/Y (AO21x2_ASAP7_75t_SL)
     23.7 1486.6 v output2932/Y (BUFx3_ASAP7_75t_SL)
      0.5 1487.1 v ahb_hrdata[10] (out)
   ...
      2.0 2642.2 ^ u_ahb_regs.center_h[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -75.0 2567.2   clock uncertainty
  -1250.0 1317.2   output external delay
           1317.2   data required time
           -170.0   slack (VIOLATED)

Each session ran as::

   HRST_DB=build/LEVEL/final.def HRST_LEFS="..." HRST_LIBS="..." \
     HRST_SPEF=SPEF_OF_THE_CORNER openroad -exit -threads 4 scripts/hrst_budget.tcl

with the level's kit LEFs and the corner's Liberty (all three threshold
voltages and the macro). The SPEF files are sign-off's extractions of the
same final DEFs from earlier sign-off runs; the ECO's and the compact's
report list the released DEF sums, and the frozen one's run left no report,
so for it the match at 1,000 ps above is the evidence.

The script stops with status 1 when an input is missing or when no path
leaves ``hrst_n``. Given a DEF that does not exist, it printed
``error: can't read build/bejar_cvk_compact/final_missing.def`` and ended
with status 1.

Not checked: the TT corner, setup at FF and hold at SS beyond the figures
above, and shift mode, where ``hrst_n`` keeps its budget of 3 ns. The
sessions read the kit's sequential Liberty, not sign-off's copies without
the clock gates' ``when`` conditions, which did not change these figures. The
current SDC, which adds the fast speed grade, was read at the standard
grade, where it sets the same constraints as the SDC of the releases. No
sign-off run was made with the new budget.
