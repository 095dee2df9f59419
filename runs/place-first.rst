First placement of the design
=============================

This is the first run of the placement flow on the whole design, from the first
synthesis (``make synth`` on the RTL of 5d44276): 74,673 cells, 17,089
registers and 22,522.9 um2, of which the macros' Liberty area is 12,383.5 um2.
The cells' 10,139.4 um2 set the outline, 253.962 x 169.29 um of core at 53%, and
the band left 23.4 um of rows at each end of it.

The flow swapped 17,071 flops for scan flops and kept the 18 flops of the seven
synchronizers. All 16 clock gates already took ``scan_en``. Global placement ran
timing-driven at SS with the function constraints. The stitcher then cut 16
chains of 1,066 or 1,067 flops and put a lockup latch at each of the two places
where the chain order enters and leaves the ``hclk`` flops. Electrical repair,
detailed placement, setup repair and a second detailed placement followed. The
whole flow takes about 25 s on four threads::

   scan_swap: 17071 flops swapped, 18 synchronizer flops kept, 16 clock gates on scan_en
   [INFO GPL-0047] Routing estimate: top 1% at 1.050 of the target, top 5% 0.850 horizontal, 0.859 vertical, wire 571568 um.
   [INFO GPL-1019] Final overflow: 0.0993
   scan_stitch: 17071 flops in 16 chains of 1066 or 1067, 2 lockup latches
   [INFO RSZ-0051] Resized 12372 instances: 5012 up, 0 up match, 1724 down, 5636 VT
   [INFO LPN-0116] The worst path runs from scan_lockup_0/CLK to u_regs.access_index\[6\]$_DFFE_PP_/SI, with slack -114.781. It needs a period of 13328.420 of hclk.

Results
-------

Times are at SS with ideal clocks, the constraints' uncertainty and 5% derates.
The worst function path leaves out the two lockup latches' paths (below). The
rows in ``runs/runs.csv`` give times in ns, the density overflow at the end of
global placement, and the area of cells and macros in um2; no DRC count exists
before routing.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - worst function path (ps)
     - setup TNS (ps)
     - cells (um2)
     - utilization
   * - global placement
     - -47.9
     - -47.9
     - -377.0
     - 11,831
     -
   * - electrical repair, no setup repair
     - -141.3
     - -53.7
     - -484.5
     - 12,021
     - 57.4%
   * - with setup repair
     - -114.8
     - +84.5
     - -205.4
     - 12,068
     - 57.5%

The first placement had no setup repair and ended 53.7 ps short on 37 endpoints
of ``u_output``, past the 44 ps (5% of the period) that the plan allows at
placement. Half of the worst path was a NOR4 of the smallest size driving a
250 ps edge and two small inverters behind it, so the detailed placement stage
now repairs setup as well. After that every function path meets with 84.5 ps to
spare, and the SLVT share of the placed netlist is 8.3%.

The two worst endpoints are the scan inputs behind the lockup latches, which the
function constraints time as ordinary paths from ``clk`` to ``hclk`` and back.
With ``scan_en`` held at 0 these inputs never reach a flop, so the function mode
needs a false path to the scan inputs before sign-off can pass.

Long RTL paths
--------------

Before setup repair, these were the longest paths. Only the first two missed.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - -53.7
     - ``u_output``
     - ``store_read_pointer``
     - ``beat_data`` (37 endpoints)
   * - -29.2
     - ``u_output``
     - ``store_read_pointer``
     - ``beat_overflow``
   * - +27.3
     - ``u_fit``
     - ``u_solver.s``
     - ``u_solver.multiplier``
   * - +33.3
     - ``u_fit``
     - ``u_solver.multiplier``
     - ``u_solver.u_multiplier.part``
   * - +48.9
     - ``u_peak``
     - ``u_list.slot_position``
     - ``u_list.low_near``
   * - +50.3
     - ``u_transform``
     - ``u_lane0.product_carry``
     - ``u_lane0.product_im``

The output unit's worst path runs 18 cells from the store's read pointer through
the entry select (a buffer tree of 10, 30 and 15 loads), the subtract and its
saturation into ``beat_data``. With a register between the entry select and the
subtract it would meet without any repair.

Checks
------

The floorplan check and the CI checks passed on the placed DEF, and the placed
netlist is equivalent to the RTL with ``scan_en`` held at 0::

   check_floorplan: core 253.962 x 169.290 um, starting utilization 53.0%
   check_floorplan: placed utilization 57.5% (12068 um2 of cells, 12640 um2 of macros)
   check_floorplan: 16 chains of 1066 to 1067 flops, 2 lockup latches, 18 plain flops left
   check_floorplan: outline, macros, keep-outs, taps, pins, layers and scan chains pass
   ci_checks: constraints, macros, supplies and placement pass

The equivalence check of the placed netlist ended with exit 0, equivalent.

The early sign-off run on the placed DEF passed its taps, constraints and
exceptions, with taps judged on all 80,918 cells.

The clock tree, hold into the SRAM inputs, routing and the static drop come
after this step and were not looked at. The picture is ``runs/place.png``.
