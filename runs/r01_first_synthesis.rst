r01: first synthesis and the choice of WEIGHT_BITS
==================================================

The whole RTL was synthesized at SS against the SDC, once for each
interpolation fraction width, from commit 370ee52 with a scratch copy of the
package for each width.

.. list-table::
   :header-rows: 1

   * - ``WEIGHT_BITS``
     - Cells
     - Flip-flops
     - SLVT
   * - 5
     - 25,409
     - 5,033
     - 22.5%
   * - 6
     - 25,881
     - 5,045
     - 21.9%
   * - 7
     - 26,703
     - 5,057
     - 24.6%
   * - 8
     - 26,910
     - 5,069
     - 23.0%

Every width gives about half of the 50,000 cells that the plan estimated. The
datapath is narrower than the estimate assumed: the matrix and the
combine stage are the only wide multipliers, and the 21 blends take 12 and
10-bit fields with a weight of at most 9 bits. Nothing was added to reach the
size, since every cell must serve the function. Width 8 comes nearest and was
taken (commit 041a951). No instance of a cell that the kit update bans was
mapped.

The synthesis estimate at width 6 missed vclk by 29.8 ps, in the spill
product of ``cvk_output`` (logic depth 24), the matrix sums (23) and the first
blend level (27). Plain OpenSTA on the same netlist, without wire estimates,
gave +86.4 ps. Placement was tried before any RTL change, because the
synthesis estimate counts fan-out wires pessimistically (r02).
