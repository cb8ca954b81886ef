r02: trial placement at WEIGHT_BITS 8
=====================================

``make place`` at commit 041a951 ran synthesis, floorplan, power grid, scan
swap, global placement, chain stitching and detailed placement with repair, in
27 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 151.686 x 121.770 um
   * - core
     - 149.526 x 119.610 um, 17,884.8 um2
   * - utilization at floorplan, after placement
     - 53.0%, 56.5%
   * - placed cells
     - 28,277, of them 426 buffers
   * - threshold voltages
     - LVT 11,172, RVT 10,683, SLVT 6,422 (22.7%)
   * - scan chains
     - 564 to 565 flops on vclk (7 chains), 1,117 on hclk
   * - vclk setup WNS, TNS
     - +22.3 ps, 0
   * - hclk setup WNS
     - +581.0 ps

The report of the worst path::

   Startpoint: u_lattice.bank_data[44]$_DFF_P_
   Endpoint: u_interp.node18[19]$_DFF_P_
                             821.7   data arrival time
                             844.0   data required time
                              22.3   slack (MET)

The worst paths are the first blend level of the interpolation, fed by the
lattice read register, then the matrix sums and the CORDIC hue. The timing
bar of this stage (vclk WNS no worse than -45 ps) is met, so the RTL was left
as it is. Repair moved 10,683 logic cells to RVT on paths with slack, which
lowers leakage and is allowed by the plan.

The one hold miss (-8.1 ps, a scan input of ``cvk_fg_delay``) is repaired
after the clock tree, where hold is judged.

The south-west region of the plan was tried at width 6 for the AHB slave, register file,
queue and sampler, and left out: the parameter words fan out to every unit,
so fencing them raised global-routing congestion from 0.89 to 1.82 of the
target and cost 16 ps of slack. The placer puts them near the middle of the
die. The other regions come out as the plan lays them.

The placement picture of this run is doc/images/placement.png, made by
``make layout-picture``.
