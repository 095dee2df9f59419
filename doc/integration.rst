Integration
===========

This is for the owner of the top level, which stacks eight copies of ``inc`` in a
column. It lists what we hand over, how each file is meant to be used, and how
far the timing models can be trusted. The ports and their meaning are in
the *Interface* document, the floorplan and clocks in the specification's
*Floorplan and clocking* and *Clocks, resets and modes*.

The files
---------

``make views`` writes every file below into ``build/views`` from the routed
layout (``build/route/inc_final.def`` and ``.gds``), and ``make check-views``
compares the three timing models with flat timing of the same layout. Both run
in ``make signoff`` after the layout.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - content
     - use
   * - ``inc.gds``
     - the routed macro with the kit's cell layouts merged in; the two SRAM cells (``fakeram_256x128``, ``fakeram_256x64``) stay empty, as the kit ships them
     - stream-in at the top, DRC and LVS
   * - ``inc.lef``
     - abstract: ``MACRO inc``, ``CLASS BLOCK``, 247.212 x 165.51 um, origin at the lower left corner, every pin, and M1 to M9 blocked over the whole outline
     - placement and routing at the top
   * - ``inc.v``
     - the routed netlist, with tap and filler cells, which have no Liberty
     - flat timing and LVS at the top
   * - ``inc.spef``
     - parasitics of every net of the routed macro; ASAP7 has one set of extraction rules, so it serves all three corners
     - flat timing at the top, with ``read_spef -path`` for each copy
   * - ``inc_SS.lib``, ``inc_TT.lib``, ``inc_FF.lib``
     - timing models, library ``inc_SS`` (0.63 V, 100 C), ``inc_TT`` (0.70 V, 25 C), ``inc_FF`` (0.77 V, 0 C), one cell ``inc``; function mode
     - timing of the top with each copy as one cell
   * - ``inc_SS_clock.tsv``, ``inc_TT_clock.tsv``, ``inc_FF_clock.tsv``
     - clock arrival at the registers, mean, earliest and latest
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

Placing the copies
------------------

The abstract blocks M1 to M9 over the whole outline, so nothing of the top may
route across a copy, and every pin is reached from outside its edge. Signal
pins sit on the die edge. The pin plan gives each pin's offset along its edge
from the lower left corner of the die, to the pin's centre, for the copy in R0:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``s_axis_*``, 267 pins from 3.084 to 85.452 um
     - M4 and M6
   * - east
     - ``m_axis_*``, 147 pins; each ``m_axis_tdata[i]`` at the offset and layer of ``s_axis_tdata[i]``
     - M4 and M6
   * - south
     - 124 pins from 3.084 to 254.652 um: AHB, ``clk`` (128.892 um), ``hclk`` (126.060 um), the resets, ``scan_en``, ``test_mode`` and the scan ports
     - M5 and M7
   * - north
     - none
     -

The supplies are the block's own M9 straps, 1.6 um wide, which run north to
south over the whole height: 25 of ``VDD`` centred at 7.91 um and every
9.54 um after it, 26 of ``VSS`` at 3.14 um and every 9.54 um after it (the pin
plan lists each). Copies placed in R0 one above the other at the same x have
their straps on the same tracks, so the top's grid joins them there, or they
meet end to end where the copies abut.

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
every arc. Use them as follows; the copies are named ``u_inc_0`` to ``u_inc_7``
here.

* **Mode.** The models are the function mode: ``scan_en`` and ``test_mode`` held at
  0. Time scan shift at the top flat, with ``inc.v``, ``inc.spef`` and the inner
  exceptions of ``inc_shift.sdc`` (below).
* **Drivers and loads.** Drive every input from a real cell; the models hold
  each pin's capacitance (``clk`` 6.9 fF, ``hclk`` 2.5 fF at SS, on the layout
  of aacc468). The tables run over the clock pins' slew up to about 310 ps,
  and the check reads them at 50 ps, the slew to which the block's own tree is
  built.
* **Derates.** Setup and hold tables hold the block's own derates (5% early and
  late on cells and nets). The delay arcs (clock to output,
  reset to output) and the clock tree paths are nominal, and take the derate
  that the top sets on the instance. The check times the models with the
  block's derates, 0.95 early and 1.05 late; a top that sets other derates
  moves the delay arcs with them.
* **Port exceptions.** The models hold the plain timing of every port: the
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
  the block; their crossings stay inside it. The minimum period of each clock
  pin is that of its full-cycle paths inside the block (``clk`` 856.3 ps at SS,
  617.8 at TT, 487.9 at FF; ``hclk`` 1,099.9, 787.1 and 607.6, on the layout
  of aacc468), so a copy has about 33 ps of slack on its own at SS in the
  router's extraction. Sign-off's worst setup, +32.7 ps, is on the west inputs,
  whose registers sit at their pins.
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
at 50 ps.

.. list-table:: Clock arrival on the layouts of b3b5c8a and aacc468 (the same), in ps
   :header-rows: 1

   * - clock
     - corner
     - mean (clock file)
     - earliest, latest (clock file)
     - ``min_clock_tree_path``, ``max_clock_tree_path`` (flat, rise; the models within 0.14 ps)
   * - ``clk``
     - SS
     - 206.5
     - 175.4, 230.9
     - 172.8, 238.3
   * - ``clk``
     - TT
     - 157.8
     - 132.9, 178.6
     - 131.0, 183.9
   * - ``clk``
     - FF
     - 129.9
     - 107.8, 148.8
     - 106.4, 153.6
   * - ``hclk``
     - SS
     - 105.2
     - 95.4, 107.1
     - 94.3, 108.8
   * - ``hclk``
     - TT
     - 81.4
     - 73.9, 83.0
     - 73.0, 84.7
   * - ``hclk``
     - FF
     - 66.7
     - 60.5, 68.5
     - 59.8, 69.8

Port budgets
------------

The block was closed against these port delays, counted from the mean clock
arrival at its registers (``constraints/func.sdc``): an input may arrive the
max input delay after that arrival, and an output is needed the max output
delay before the next one. With the models the top times its paths to a copy
directly; the budgets tell how much of each path the block left to the top.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``; ``s_axis_tready``
     - ``clk``
     - 578, 0
     - 578, 0
   * - ``m_axis_tready``; ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 400, 0
     - 400, 0
   * - AHB inputs; ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 1250, 0
     - 1250, 0
   * - ``scan_in``; ``scan_out``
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
then need the block's own exceptions: in ``inc_func.sdc`` (and
``inc_shift.sdc`` for shift) these are the ``set_max_delay`` and
``set_false_path`` lines on the crossings, the reset synchronizers and the
lockup latches, which name the block's cells. Apply them with
``current_instance u_inc_N`` for each copy; the clocks, port delays, drivers and
loads of those files are the block's own context and do not belong at the
top. The port delays there name a ``-reference_pin``, the register nearest the
mean clock arrival at SS. Neither this nor the exceptions for the models above
has been tried at a top yet: ``check_setup`` and ``report_exceptions`` there
show whether each one matched.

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

On the four-lane layout of commit e569eb4 (``build/route/inc_final.def`` of 22 December,
13:01 UTC) all
three corners pass, each with 2,086 figures (634 setup, 634 hold, 788 clock to
output, 16 input to output, 8 clock tree paths, 2 minimum periods and 4 pulse
widths). A difference is the model's figure less flat timing's, so a negative
one on setup or hold is a model with less slack.

.. list-table:: Model against flat timing, in ps
   :header-rows: 1

   * - corner
     - largest difference
     - where
     - largest elsewhere than the scan ports
   * - SS
     - -4.52
     - setup of ``scan_in[8]``, falling, to ``clk``
     - -2.77, setup of ``haddr[8]``
   * - TT
     - -4.33
     - setup of ``scan_in[8]``, falling, to ``clk``
     - -2.54, setup of ``haddr[7]``
   * - FF
     - -4.37
     - setup of ``scan_in[8]``, falling, to ``clk``
     - -1.74, setup of ``haddr[7]``

Hold through the models reads at most 3.9 ps more slack than flat timing, at
``scan_in``, which has no hold check in function mode, and at most 0.34 ps
more at any other input. Clock to output and input to output agree within
0.8 ps, the clock tree paths and minimum periods within 0.4 ps.

The pulse width tables of the models leave out the removal of clock
reconvergence pessimism, which flat timing does. They are held to flat timing
with that removal turned off, where they agree within 0.05 ps, and against
flat timing with it they give away 21.0 ps at SS, 16.5 at TT and 13.9 at FF,
on ``clk``. That is pessimism with over 340 ps of slack left; no figure of
the models claims more slack than flat timing by over 4 ps.

On the four-lane layout of commit b33df48, which passed sign-off, all three
corners pass again. The largest differences are -3.47 ps at SS, -3.78 at TT
and -3.09 at FF, each the setup of ``scan_in[8]`` against the falling edge of
``clk``. Hold reads at most 3.3 ps more slack through the models, clock to
output and input to output agree within 1.2 ps, and the pulse widths, against
flat timing with the removal turned off, within 0.08 ps. Against flat timing
with it the models give away 21.3, 16.8 and 14.1 ps. On the layout of
87690bd the pulse width comparison failed at TT and FF by up to 28.7 ps, so
the agreement of the pulse width tables depends on the layout, and the check
must be run on each one.

On the two-lane layout of d3177a3 all three corners passed, with largest
differences of -3.71, -3.81 and -3.37 ps. On the layout of 9168eec they
passed again, each with the same 2,086 figures.
The largest differences are -3.43 ps at SS and -2.53 at TT (setup of
``haddr[7]`` to ``hclk``) and -2.11 at FF (setup of ``hwrite``). Hold reads at
most 1.8 ps more slack through the models, at ``scan_in``, clock to output and
input to output agree within 0.8 ps, the clock tree paths and minimum periods
within 0.3 ps, and the pulse widths, against flat timing with the removal
turned off, within 0.05 ps. Against flat timing with it the models give away
21.1, 16.3 and 13.4 ps.

On the layout of 1d76b64 all three corners
passed with the same 2,086 figures. The largest differences are -3.67 ps at SS
(setup of ``haddr[8]`` to ``hclk``), -3.76 at TT (setup of ``scan_in[5]``
against the falling edge of ``clk``) and -4.63 at FF, where the rising pulse
width of ``clk`` differs from flat timing with the removal turned off, the
first time that comparison has come out over 0.1 ps. Hold reads at most 3.4 ps
more slack through the models, at ``scan_in``, clock to output and input to
output agree within 0.9 ps, and the clock tree paths and minimum periods
within 0.5 ps. Against flat timing with the removal the models give away
20.2, 15.9 and 17.0 ps. The 538 signal pins keep their mirrored offsets and
layers, and the pin plan lists 51 supply straps.

On the layout of b3b5c8a the check first
failed at FF: the models' pulse width of ``clk`` was 22.9 ps below flat
timing with the removal turned off. The worst pulse width there is at the
clock gates of the output unit, which the models hold, while the flat side of
the check took only registers' clock pins. Since cfb2134 the flat side counts
every pin that a clock reaches, and the pulse widths agree within 0.05 ps at
every corner. The same omission explains the 4.63 ps on the layout of 1d76b64
and the failure on 87690bd above, so the pulse width tables did not depend on
the layout after all. All three corners now pass with the same 2,086 figures.
The largest differences are -2.28 ps at SS, -1.93 at TT and -1.90 at FF, each
the setup of ``hwrite`` to ``hclk``. Hold agrees within 0.35 ps, clock to
output and input to output within 1.2 ps, and the clock tree paths and
minimum periods within 0.23 ps. Against flat timing with the removal the
models give away 20.0, 8.1 and 6.7 ps. The 538 signal pins keep their
mirrored offsets and layers, and the pin plan lists 51 supply straps. The
layout of aacc468, whose routed ECO took hold buffers off the west inputs,
gives the same largest differences and the same 20.0, 8.1 and 6.7 ps.

A model written in a session with more than one corner loaded fails the check:
an FF model written with SS loaded as well took the SS minimum periods (27.7
ps of slack for ``clk`` against 396.4 flat), and ``check-view-FF`` failed on
both clock pins.
