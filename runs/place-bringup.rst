Placement flow bring-up
=======================

The placement flow was first run end to end before the RTL had a top level, on a
stand-in gate netlist kept under ``build/place/`` and never committed. It has the
design's ports, the ten macros under their instance paths, two reset synchronizers,
four two-flop synchronizers, one clock gate and about 41,700 cells (8,257 flops).
Its timing says nothing about the design. The run was there to find the faults of
the scripts and of the checks, and it found the ones below.

Power grid
----------

With M8 straps in the core grid, the grid generator stopped on the channels
between the macros::

   [WARNING PDN-0178] Remaining channel (125.4960, 113.9310) - (139.4820, 118.2690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 straps are now part of a grid over each macro, where they land on the
SRAMs' M4 pins and meet the M9 straps. The rails of the logic band reach M9 through
via stacks, so they need no M8. The M9 pitch went from 20 to 10 um, because a
14 um channel at 20 um held a strap of only one net. The stacks from the rails
to M9 were first drawn 1.6 um wide, which put a bar on each of M3 to M7 at every
rail under every strap. They are now two cuts wide (about 0.17 um) at a cut pitch
of 0.114 um. After that change::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Keep-outs and rows
------------------

The keep-outs along the macro pin edges first covered the end caps of the rows
beside them, and later some taps, and legalization failed::

   [WARNING DPL-9532] 2808 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_276_1_Right_2807.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

A keep-out now starts behind the end cap, and a tap that falls inside one moves
just outside it. The macro edges are off the site grid, so the rows of a 14.04 um
channel were 13.98 um long, under the 14 um at which rows beside a macro keep
their taps. The channel is now 14.148 um.

Outline
-------

The synthesis area report counts the macros: the stand-in reported 17,804.5 um2,
of which 12,640 are macros and 5,164.5 are cells. The outline takes the cell
area alone. With the observation table stacked in one column, the band is
207.1 um wide and needs 14 um of rows west of it, so an outline at 53% and 1.5:1
holds it from about 4,650 um2 of cells. Until the first synthesis of the whole
design, the settings take the plan's 6,500 um2.

Checks
------

The CI checks found 16 unconstrained endpoints on the stand-in, the scan inputs
of the first flop of each chain (``SI`` behind ``scan_in``)::

   Warning: There are 18 unconstrained endpoints.
     u_fit.br[0][12]$_DFFE_PP_/SI

The function constraints bound ``scan_in`` with ``set_max_delay -from``, which the
timer does not apply to a port that has no input delay. The other two were the
stand-in's own reset synchronizers. The constraints need an input delay on
``scan_in`` before the CI flow can pass.

The floorplan check was run on a copy of the placed DEF with one macro turned R0,
``m_axis_tdata[5]`` moved to M5 and one scan input cut. It failed with exit 1::

   check_floorplan: FAIL macros: u_transform.u_buf_b_hi.u_macro is R0, only MX or R180 put the control pins at the bottom
   check_floorplan: FAIL keep-out: no placement blockage of 1.08 um along the pins of u_transform.u_buf_b_hi.u_macro
   check_floorplan: FAIL pins: m_axis_tdata[5] at 5.724 M5 does not mirror s_axis_tdata[5] at 5.724 M4
   check_floorplan: FAIL scan: chain 5 forks or stops after 296 flops ([])
   check_floorplan: FAIL scan: 219 scan flops are in no chain

The CI checks failed on the same copy with ``VDD`` taken off the cells, and the
CI flow failed on a constraint file with a port that does not exist
(``STA-0366 port 'nonexistent_port' not found``). A missing DEF or settings file
fails both checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - first run
     - last run
   * - grid
     - PDN-0179, no grid
     - both nets connected, nothing on M3 to M7 but two-cut stacks
   * - detailed placement
     - DPL-0033 on 2,808 end caps
     - legal, 52% of the core
   * - channel rows
     - 13.98 um
     - 14.09 um
   * - scan
     - 16 chains of 515 or 516 flops, 2 lockup latches
     - the same
   * - floorplan check on the placed DEF
     - 1 failure (channel rows)
     - pass
   * - early sign-off on the placed DEF
     - no view of the macros
     - taps, constraints and exceptions pass, with the macros named under ``[[macro]]``

The early sign-off run needed the two SRAMs under ``[[macro]]`` in its
configuration, and the committed configuration does not have them yet. Routing,
congestion at the channel mouths, the via stacks' DRC and the static drop were not
checked.
