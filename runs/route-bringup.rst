Routing flow bring-up
=====================

These runs brought up the stages after detailed placement (clock tree, global
and detailed route) on the placed design of the time, about 80,900 cells with
taps, from scripts that were not yet committed. Their timing is from estimated
or globally routed wires. They were run to find what stops detailed routing and
how the clock tree treats the SRAMs, and the floorplan and the tree stage were
changed because of them.

Detailed routing against the floorplan
--------------------------------------

The global route was never the problem. It took 3 s, used 21% of the tracks and
left no edge short of real tracks, only 124 over the capacity less the 25% that
it keeps back for the detailed router::

   M4              816385        248997           30.50%             3 /  0 / 18
   M6              766617        239687           31.27%             2 /  0 / 106
   [INFO GRT-9010] 124 gcell edges exceed the adjusted capacity by 131 tracks; all have free tracks.

The detailed router closed every signal net by its fifth round, in 12 s, and then
stopped on faults of fixed shapes that it cannot move::

   Violations left: 933 Metal Spacing on M1, 933 Metal Spacing on M2, 311 Short on M1, 311 Short on M2, 28 Cut Spacing on V8, 14 Cut Short on V8, 1 Metal Spacing on M4.
   [WARNING DRT-9910] 2531 violations are left after 11 rounds; this layout does not close.

The rows ended on the site grid at or just short of each macro's edge, so the M1
and M2 rails and the end caps stood 0 to 14 nm from the SRAMs' M1 to M4
obstruction (the first column's edge lies on the site grid, so its rows touched
it). Trimming the rails by a site left 354 markers, and the router then named
1,245 more among the cells themselves, the end caps' own rails against the
obstruction, which it does not count but sign-off's checker does. A halo on the
SRAM grid was refused (``PDN-0008 ... halo overlaps row``), so the rows had to
move. They now stop one site short of every macro (``macro_row_gap``), and the
channel grew from 14.148 to 14.256 um so that its rows stay over the 14 um at
which they keep their taps. The keep-outs start behind the moved end caps.

The 42 V8 markers were at x = 58.6 um, where an M9 strap straddles the edge of
``u_symbol_store.u_bank0_lo``. The SRAM grid's M8 straps run 1.4 um past the
macro to meet that strap, over the channel's rails, so the rail stacks put their
V8 cuts beside the strap's 14 x 14 array. The grid script now removes the 24
stack vias that lie under an SRAM strap, since the array joins M8 to M9 there.

The last marker was the top data pin of ``u_obs_table.u_bank1`` (``rd_out[0]``,
0.048 um below its edge), which the router could not enter against the
obstruction of ``u_bank0`` stacked right above it (DRT-9934). A gap of 0.192 um
between the stacked banks put the lower one's bottom edge 6 nm into the rail at
y = 86.13 um (two shorts), and 0.096 um cleared both.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - markers after detailed route
   * - first
     - rows flush with the macros
     - 2,531 (M1, M2 and V8 of the grid, one M4)
   * - rails trimmed by hand
     - the same
     - 354, and 1,245 among cells not counted
   * - second
     - rows a site short, channel 14.256 um, no stack V8 under SRAM straps
     - 1 (M4 at the stacked pin)
   * - third
     - banks 0.192 um apart
     - 2 (rail short at the lower bank)
   * - fourth
     - banks 0.096 um apart
     - 0

The floorplan check passes on the new outline. These fixes are in the placement
scripts (settings, floorplan, macro band, grid) and in the floorplan check, which
now allows the stacking gap.

SRAM clock pins
---------------

The plan wants the SRAM clock pins about 25 ps ahead of their channel flops. The
tries below are at SS on placement estimates, and the lead is the SRAM's arrival
against the mean of the flops that drive its inputs.

.. list-table::
   :header-rows: 1

   * - try
     - SRAM lead (ps)
     - clk arrival (ps)
     - result
   * - SRAM pins off the tree, then hung on the net above their flops' leaf buffers
     - -18 to +51
     - 254 to 415
     - the SRAM load slowed whole subtrees, hold -174 ps
   * - SRAM pins left on clk as sinks
     - 12 to 19
     - 261 to 295
     - a buffer chain of their own for each SRAM
   * - a pin latency of -25 ps, built as skew
     - 18 to 22
     - 325 to 353
     - the tree went from 6-7 to 8-11 levels, over the 350 ps target
   * - both chain buffers to SLVT
     - 21 to 29
     - 252 to 295
     - the tree's own lead moved to 36 to 45 ps on the next placement
   * - the SRAM's own buffer sized from a list
     - 25 to 33
     - 243 to 297
     - kept

The tree builder's own lead changes with the placement (10 to 45 ps), so a fixed
swap overshot, and with the SRAMs 40 ps early the skew over all sinks reached
77 ps at global route. The tree stage now tries each cell of ``sram_clock_cells``
on the buffer that drives an SRAM alone and keeps the one whose lead is nearest
25 ps, and holds it through the later repairs.

Hold margin
-----------

With a 20 ps hold margin at FF the tree stage put in 12,561 hold buffers (3.3%
of the cell area) and left 0.7 ps of setup on the stream inputs, whose window is
0 to 578 ps. At 10 ps it took 4,526 and left 7.8 ps. The margin is now 10 ps
before routing and 10 ps again on extracted wires in the ECO stage.

Not checked here
----------------

These runs stopped at detailed routing: no fill, extraction or sign-off. The
flow then still ran the function mode alone and put no buffer on ports that met
logic, which the first sign-off check found (see *First routed layout*).
