Integration
===========

``inc`` is hardened as one macro, and the top level stacks eight copies of it
in a column. This note is for the owner of that top level. It lists what we
hand over, how each file is meant to be used, and how far the timing models
can be trusted. The ports and their meaning are in the *Interface* document,
the floorplan and clocks in the specification's *Floorplan and clocking* and
*Clocks, resets and modes*.

We hand over the two-lane layout of aacc468, whose routed DEF has the md5
``532c170e75a0f20303e06899ca07f52a``. It passes the whole sign-off
(``runs/signoff-aacc468.txt``, figures in ``runs/signoff.csv``). Every figure
below is of that layout, from its sign-off or from ``make views`` and ``make
check-views`` at 15fb9ea, which passed all five of its checks. The pin, model
and clock tables are generated from the views by ``make views`` and included
from ``doc/views``. The first line of each names the files and the layout that
it was built from, and ``make check-views`` fails when a copy in
``doc/views`` differs from the table that it builds.

The files
---------

``make views`` writes every file below into ``build/views`` from the routed
layout (``build/route/inc_final.def`` and ``.gds``), and ``make check-views``
compares the three timing models with flat timing of the same layout. Both run
in ``make signoff`` after the layout. The SRAMs (``fakeram_256x128``,
``fakeram_256x64``) are black boxes with the kit's LEF and a typical Liberty
view only, and the figures that rest on them are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - content
     - use
   * - ``inc.gds``
     - the routed macro with the kit's cell layouts merged in. The two SRAM cells stay empty, as the kit ships them.
     - stream-in at the top, DRC and LVS. The SRAMs can only be taken as their LEF pins there, as sign-off took them.
   * - ``inc.lef``
     - abstract: ``MACRO inc``, ``CLASS BLOCK``, 247.212 x 165.51 um, origin at the lower left corner, every pin, and M1 to M9 blocked over the whole outline
     - placement and routing at the top
   * - ``inc.v``
     - the routed netlist, with tap and filler cells, which have no Liberty
     - flat timing and LVS at the top
   * - ``inc.spef``
     - parasitics of every net of the routed macro. ASAP7 has one set of extraction rules, so it serves all three corners.
     - flat timing at the top, with ``read_spef -path`` for each copy
   * - ``inc_SS.lib``, ``inc_TT.lib``, ``inc_FF.lib``
     - timing models, library ``inc_SS`` (0.63 V, 100 C), ``inc_TT`` (0.70 V, 25 C), ``inc_FF`` (0.77 V, 0 C), one cell ``inc``, function mode. Arcs and minimum periods of paths through the SRAMs are estimates, because every corner takes the SRAMs' typical view, derated by 10% each way.
     - timing of the top with each copy as one cell
   * - ``inc_SS_clock.tsv``, ``inc_TT_clock.tsv``, ``inc_FF_clock.tsv``
     - clock arrival at the registers, mean, earliest and latest. The earliest and latest count the SRAM clock pins too, and are estimates where one of those sets them.
     - balancing the top's clock tree
   * - ``inc_func.sdc``, ``inc_shift.sdc``
     - the block's constraints of both modes, resolved on the routed netlist
     - the budgets that the block meets, and the exceptions of its inner paths for flat timing
   * - ``inc_pins.csv``
     - the pin plan: port, direction, edge, layer, offset and width of each pin, and the supply straps
     - the top's floorplan
   * - ``compare_SS.txt``, ``compare_TT.txt``, ``compare_FF.txt``
     - each model's port timing against flat timing
     - how far the models can be trusted
   * - ``pins.rst``, ``models.rst``, ``clocks.rst``
     - the tables of this note, built from the files above by ``scripts/views_summary.py``
     - copied to ``doc/views`` when the views change

Placing the copies
------------------

The abstract blocks M1 to M9 over the whole outline, so nothing of the top may
route across a copy, and every pin is reached from outside its edge. Signal
pins sit on the die edge, and the north edge has none. The pin plan gives each
pin's offset along its edge from the lower left corner of the die, to the
pin's centre, for the copy in R0. The clock pins sit together near the middle
of the south edge.

.. include:: views/pins.rst

The supplies are the block's own M9 straps, which run north to south over the
whole height (the pin plan lists each). Copies placed in R0 one above the
other at the same x have their straps on the same tracks, so the top's grid
joins them there, or they meet end to end where the copies abut.

The block's own static drop, with every strap held at the supply, is 1.06% on
``VDD`` and 1.17% on ``VSS`` (sign-off of aacc468, at SS with the SRAMs
counted at 4 and 2 mW). The specification's 2% per rail covers both levels,
so the top's drop from its bumps to these straps must stay within 0.94% on
``VDD`` and 0.83% on ``VSS``.

Timing with the models
----------------------

Each model was written in a session of the router that loaded its corner's libraries
alone, since with several corners loaded a fast model takes figures of the
slow corner and hides misses at the top, from ``constraints/func.sdc`` without
its ``set_driving_cell``, since a model counts the clock port's driver into
every arc. Use them as follows. The copies are named ``u_inc_0`` to
``u_inc_7`` here.

* **Mode.** The models are the function mode: ``scan_en`` and ``test_mode`` held at
  0. Time scan shift at the top flat, with ``inc.v``, ``inc.spef`` and the inner
  exceptions of ``inc_shift.sdc`` (below).
* **Drivers and loads.** Drive every input from a real cell. The models hold
  each pin's capacitance (``clk`` 6.9 fF, ``hclk`` 2.5 fF in ``inc_SS.lib``).
  The tables of the clock pins run over their slew up to 313 ps on ``clk``
  and 319 ps on ``hclk``, and the check reads them at 50 ps, the slew to
  which the block's own tree is built.
* **Derates.** Setup and hold tables hold the block's own derates (5% early and
  late on cells and nets). The delay arcs (clock to output,
  reset to output) and the clock tree paths are nominal, and take the derate
  that the top sets on the instance. The check times the models with the
  block's derates, 0.95 early and 1.05 late, so a top that sets other derates
  moves the delay arcs with them.
* **Port exceptions.** The models hold the plain timing of every port. The
  block's exceptions on ports are taken out before each model is written,
  because a model keeps exceptions named by ``-from`` alone and drops those
  with ``-to``. The top restates them on each copy's pins:

  .. code-block:: tcl

     # resets: one core period to the synchronizers, no hold
     set_max_delay 889 -ignore_clock_latency -to [get_pins u_inc_*/rst_n]
     set_false_path -hold -to [get_pins u_inc_*/rst_n]
     set_max_delay 889 -ignore_clock_latency -to [get_pins u_inc_*/hresetn]
     set_false_path -hold -to [get_pins u_inc_*/hresetn]
     # scan ports in function mode: static, one core period, no hold
     set_max_delay 889 -ignore_clock_latency -to [get_pins u_inc_*/scan_in*]
     set_false_path -hold -to [get_pins u_inc_*/scan_in*]
     set_max_delay 889 -ignore_clock_latency -through [get_pins u_inc_*/scan_out*]
     set_false_path -hold -through [get_pins u_inc_*/scan_out*]

  ``rst_n`` also reaches ``s_axis_tready`` and ``m_axis_tvalid``, and
  ``hresetn`` reaches ``hreadyout`` and ``hresp``, through the port gates
  (combinational arcs in the models). They are timed as they stand.
* **Clocks.** ``clk`` and ``hclk`` are asynchronous in function mode, as in
  the block, and their crossings stay inside it. The minimum period of each
  clock pin in the models is that of its full-cycle paths inside the block:
  ``clk`` 856.3 ps at SS, 617.8 at TT and 487.9 at FF, ``hclk`` 1,099.9, 787.1
  and 607.6 (``inc_CORNER.lib``). A copy at SS therefore has the 32.7 ps of
  the clock table below on its own, in the router's extraction. The worst
  setup of the sign-off of aacc468, +32.7 ps, is on the west inputs, whose
  registers sit at their pins.
* **Clock tree.** Each model carries the insertion delay from the clock pin to
  the earliest and latest register or SRAM clock pin (``min_clock_tree_path``
  and ``max_clock_tree_path``). The block's port budgets count from the *mean*
  arrival at its registers, which ``inc_CORNER_clock.tsv`` gives with the
  earliest and latest. Balance the top's registers that talk to a copy to that
  mean, not to the latest.

The clock files give, from the clock pin with 50 ps of slew and the block's
derates, the mean arrival at the registers (the SRAMs left out, as the port
budgets count it) and the earliest and latest of registers and SRAMs, each
midway between its early and late arrival. The models' clock tree paths are
the earliest and latest arrival at any clock pin without derates, read here
at 50 ps and set against flat timing of the same pins. The last columns give
the slack of each clock's full-cycle paths inside the block, flat, and the
number of clock pins that the clock files count.

.. include:: views/clocks.rst

Port budgets
------------

The block was closed against these port delays, counted from the mean clock
arrival at its registers (``constraints/func.sdc``). An input may arrive the
max input delay after that arrival, and an output is needed the max output
delay before the next one. With the models the top times its paths to a copy
directly, and the budgets tell how much of each path the block left to the
top.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, and the output ``s_axis_tready``
     - ``clk``
     - 578, 0
     - 578, 0
   * - ``m_axis_tready``, and the outputs ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 400, 0
     - 400, 0
   * - AHB inputs, and the outputs ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 1250, 0
     - 1250, 0
   * - ``scan_in``, and the output ``scan_out``
     - ``clk``
     - within 889, no hold
     - within 889, no hold
   * - ``rst_n``, ``hresetn``
     - none
     - within 889 to the synchronizers, no hold
     -

Flat timing with the netlist
----------------------------

For flat timing read ``inc.v`` once and ``inc.spef`` once for each copy
(``read_spef -path u_inc_0 inc.spef`` and so on). The inner paths of a copy
then need the block's own exceptions. In ``inc_func.sdc`` (and
``inc_shift.sdc`` for shift) these are the ``set_max_delay`` and
``set_false_path`` lines on the crossings, the reset synchronizers and the
lockup latches, which name the block's cells. Apply them with
``current_instance u_inc_N`` for each copy. The clocks, port delays, drivers
and loads of those files are the block's own context and do not belong at the
top. The port delays there name a ``-reference_pin``, the register nearest the
mean clock arrival at SS. Neither this nor the exceptions for the models above
has been tried at a top yet, and ``check_setup`` and ``report_exceptions``
there show whether each one matched.

How far the models can be trusted
---------------------------------

``make check-views`` times every port of the routed netlist flat (``inc.v`` and
``inc.spef`` with the corner's cell libraries) and through each model (a
netlist that holds ``inc`` as one cell), in the same context: the constraints
without their driving cell, ``BUFx4_ASAP7_75t_R`` on every data input, 50 ps
on the clock pins, 10 fF on every port, and every port delay in turn at zero
against each clock. It compares setup and hold at each input, clock to output
and input to output at each output (each edge, early and late), the clock tree
paths, the minimum period and the pulse width of each clock pin. It fails on
any figure more than 10 ps apart, on an arc without a flat figure, on a flat
path that no arc models, and when any of its steps cannot run.

On the layout of aacc468 the check passes at all three corners. The first table counts the
figures compared at each corner, the second gives the largest differences. A
difference is the model's figure less flat timing's, so a negative one on
setup or hold is a model with less slack. The last row gives the most slack
that a model claims over flat timing on any figure but the clock tree paths,
counting an earlier late arrival or a later early arrival as slack.

.. include:: views/models.rst

The pulse width tables of the models leave out the removal of clock
reconvergence pessimism, which flat timing does. They are held to flat timing
with that removal turned off, and against flat timing with it they give slack
away, which is pessimism at the top. The flat side of the check counts every
pin that a clock reaches, clock gates as well as registers, because the
models' pulse widths hold them all. A check that took registers alone was
seen to fail on the clock gates of the output unit.

Both sides of the check read the same typical SRAM views, so the agreement
says nothing about the SRAMs' own timing at SS and FF.
