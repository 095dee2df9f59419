The four-lane level inc4
========================

inc4 is inc at four lanes inside a wrapper with inc's ports, which holds the
core as ``u_inc``. It runs through the same flow as inc with ``LEVEL=inc4``,
with its outline sized from the four-lane synthesis before the clock gates
(10,462.8 um2 of cells): a core of 631 rows by 4,733 sites, 255.582 x
170.37 um, and a die of 257.742 x 172.53 um (44,468.2 um2 against the goal of
44,469). Every figure below is from the flow of 226a72d.

Supply straps
-------------

The band is 207.504 um wide in both levels, so in inc4's core it has 24.03 um
of rows at each end instead of 18.738, and it stands 5.292 um further east.
The M9 straps used to be laid at a fixed offset of 2.06 um from the core's
west edge, which in inc4's core put four straps across the east pin keep-outs
of the R180 macros::

   strap 59.58-61.18 um over the keep-out at 58.752-59.63 um (0.050 um)
   strap 107.28-108.88 um over the keep-out at 106.434-107.326 um (0.046 um)
   strap 154.98-156.58 um over the keep-out at 154.116-155.022 um (0.042 um)
   strap 202.68-204.28 um over the keep-out at 201.852-202.718 um (0.038 um)

The grid stage fails on such a strap. The straps are now laid from the band's
west edge, which the stage takes from the placed macros, with the first VDD
strap's centre 2.402 um into the band. In inc's core that gives the old offset
and the same layout, and in inc4's core an offset of 7.352 um::

   pdn: band west edge at 19.818 um, M9 straps offset 2.060 um    (inc)
   pdn: band west edge at 25.11 um, M9 straps offset 7.352 um     (inc4)

The nearest strap then stands 0.472 um from a keep-out in both levels.

Placement
---------

Synthesis took 53 s and gave 76,569 cells, 17,815 of them registers, and
22,899.7 um2 with the macros' Liberty area (10,516.2 um2 of cells with the
clock gates), which start at 53.2% of the core. Synthesis met the clock by
its estimate with nothing to spare. Placement took under a minute::

   macros: band 207.504 um, 24.030 um west of it, 24.030 um east
   scan_swap: 17807 flops swapped, 8 synchronizer flops kept, 45 clock gates on scan_en
   [INFO GPL-1019] Final overflow: 0.0994
   scan_stitch: 17807 flops in 16 chains of 1112 or 1113, 4 lockup latches

The CI checks pass on the placed design: the constraint check with no name
that matches nothing, macros, supplies and placement (``ci_checks``), the
floorplan check (outline, band, keep-outs, taps, pins, layers, 16 chains of
1,112 or 1,113 flops and the port registers, the worst 17.2 um from ``hready``),
the SDC check of both modes on the synthesized netlist, and sign-off's early
run, ``SIGNOFF PARTIAL inc4: 4 passed`` with 74,008 timed endpoints, 17
exceptions and 334 excepted endpoints.

Timing at SS with ideal clocks, as the placement stage reports it, beside inc
from the same flow:

.. list-table::
   :header-rows: 1

   * - figure
     - inc
     - inc4
   * - setup after global placement
     - -146.5 ps
     - -353.9 ps
   * - setup after repair
     - +47.9 ps
     - +39.5 ps
   * - hold
     - +26.2 ps
     - +25.8 ps
   * - cells and macros, placed utilization
     - 23,022 um2, 57.5%
     - 25,159 um2, 57.8%

The worst placed paths of inc4 are in the products of the upper lanes
(``u_lane2.product_re[34]`` at +39.5 ps) and the solver's multiplier.
