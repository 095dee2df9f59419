Integration
===========

``inc`` is hardened as one macro, and the top level stacks eight copies of it
in a column. This note is for the owner of that top level. It lists what we
hand over, how each file is meant to be used, and how far the timing models
can be trusted. The ports and their meaning are in the *Interface* document,
the floorplan and clocks in the specification's *Floorplan and clocking* and
*Clocks, resets and modes*.

We hand over the two-lane layout of release 1.1, which ``make layout`` builds
from 3362d36 and whose routed DEF has the md5
``4e52a664b94f6cd325d91a66780eafa5``. It passes the whole sign-off
(``runs/signoff-1.1.txt``; figures in ``runs/signoff.csv``). Every figure
below is of that layout, from its sign-off, from ``make views`` and ``make
check-views``, which passed all five of its checks, or from ``make column``,
unless it names release 1.0 (the layout of aacc468). What changed for the top
since release 1.0 is listed at the end. The pin, model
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
     - clock arrival at the registers, mean, earliest and latest. The earliest and latest count the SRAM clock pins too, and are estimates where one of those sets them. The last column is the early arrival at the port gates that the clock's reset input reaches.
     - balancing the top's clock tree, and the reset bounds through the models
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

Copies stacked in R0 at the same x need a channel under each for the south
pins. Every south net turns sideways in the channel and leaves it at one end,
on the horizontal signal layers next to the pin layers: M4 (0.048 um pitch)
and M6 (0.064 um) in the kit's technology LEF. With a quarter of each layer
kept back, as our router does, that is 27.3 tracks a um, so 124 nets need
4.54 um, and 4.66 um with one M6 pitch clear of each copy's edge. The copies
then repeat at a multiple of 8.64 um, the least common multiple of the row
height and of the M2, M4, M6 and M8 pitches, so that each copy's side pins
sit on the top's tracks as the first copy's do. That gives a copy pitch of
172.8 um and a channel of 7.29 um (27 rows), with the copies at
y = 7.29 + 172.8 N um. The 124 is the worst case, with the AHB master and the
test controller at one end of the column. ``scripts/column_netlist.py`` prints
each step from the pin plan and the technology LEF.

Twenty-one input bits are read by no cell (``haddr[1:0]``, ``hsize``,
``htrans[0]``, ``hwdata[31:17]``). Tie them low and leave them unrouted.

Supplies
--------

The chip's 2% of static drop per rail is shared between the levels, since
their drops add: each macro may take 1.2% from its M9 straps to its cells, and
the top keeps 0.8% from its bumps to the macros' straps. The block's own drop,
with every strap held at the supply, is 0.89% on ``VDD`` and 1.01% on ``VSS``
(sign-off of release 1.1, at SS with the SRAMs counted at 4 and 2 mW), within
its 1.2%. The top's drop from its bumps to these straps must stay within 0.8%
on each rail, whatever the block leaves unused.

The supplies are the block's own M9 straps, 1.6 um wide, which run north to
south over the whole height: 25 of ``VDD`` centred at 7.91 um and every
9.54 um after it, 26 of ``VSS`` at 3.14 um and every 9.54 um after it (the pin
plan lists each). The top continues them across each channel on the same
tracks, which joins the copies end to end, but joining them there alone is
far from enough. A copy draws 130 mA at SS (82.0 mW at 0.63 V), about 5.2 mA
a strap, and a 1.6 um strap of M9 has 0.25 ohm a um, so a strap fed only at
its two ends drops 27 mV (4.3%) at its middle.

The top must therefore feed every strap along its length from the Pad layer,
the only layer above M9, which the abstract leaves open. Pad straps of each
net cross every copy and meet each M9 strap of their net with V9 cuts. Four of
each net a copy pitch (43.2 um apart) leave 1.9 mV (0.30%) on the M9 between
two of them for ``VDD`` and 1.8 mV (0.28%) for ``VSS``, scaled from release
1.0's current. The rest of the top's 0.8%, 0.50% on ``VDD`` and 0.52% on
``VSS``, is for the Pad straps from the bumps to the crossings, whose width and
bump pitch the top works out with the kit's Pad resistance. None of this has
been analysed.

Timing with the models
----------------------

Each model was written in a session of the router that loaded its corner's libraries
alone, since with several corners loaded a fast model takes figures of the
slow corner and hides misses at the top, from ``constraints/func.sdc`` without
its ``set_driving_cell``, since a model counts the clock port's driver into
every arc. Use them as follows. The copies are named ``u_inc_0`` to
``u_inc_7`` here.

* **Mode.** The models are the function mode: ``scan_en`` and ``test_mode`` held at
  0. Time scan shift at the top flat, with ``inc.v``, ``inc.spef`` and each
  copy's ``inc_shift.sdc``, as the column was timed (below).
* **Drivers and loads.** Drive every input from a real cell. The models hold
  each pin's capacitance (``clk`` 8.0 fF, ``hclk`` 2.4 fF in ``inc_SS.lib``).
  The tables of the clock pins run over their slew up to 313 ps on ``clk``
  and 319 ps on ``hclk``, and the check reads them at 50 ps, the slew to
  which the block's own tree is built.
* **Derates.** Setup and hold tables hold the block's own derates (5% early and
  late on cells and nets). The delay arcs (clock to output) and the clock
  tree paths are nominal, and take the derate that the top sets on the
  instance. The check times the models with the
  block's derates, 0.95 early and 1.05 late, so a top that sets other derates
  moves the delay arcs with them.
* **Port exceptions.** The models hold the plain timing of every port. The
  block's exceptions on ports are taken out before each model is written,
  because a model keeps exceptions named by ``-from`` alone and drops those
  with ``-to``. The top restates them on each copy's pins:

  .. code-block:: tcl

     # resets: one core period to the port gates less their early clock
     # arrival (reset_gate_ps of inc_CORNER_clock.tsv), no hold
     set_max_delay [expr {889 - $clk_reset_gate}] -ignore_clock_latency -to [get_pins u_inc_*/rst_n]
     set_false_path -hold -to [get_pins u_inc_*/rst_n]
     set_max_delay [expr {889 - $hclk_reset_gate}] -ignore_clock_latency -to [get_pins u_inc_*/hresetn]
     set_false_path -hold -to [get_pins u_inc_*/hresetn]
     # scan ports in function mode: static, one core period, no hold
     set_max_delay 889 -ignore_clock_latency -to [get_pins u_inc_*/scan_in*]
     set_false_path -hold -to [get_pins u_inc_*/scan_in*]
     set_max_delay 889 -ignore_clock_latency -through [get_pins u_inc_*/scan_out*]
     set_false_path -hold -through [get_pins u_inc_*/scan_out*]

  A model's reset arc counts from the clock pin of the port gates, while
  the block's bound ignores clock latency, so the reset lines take the port
  gates' early arrival off the bound: 189.9 ps of ``clk`` and 92.8 ps of
  ``hclk`` at SS (*Resets through the models*). The models have no arc from
  an input to an output.
* **Clocks.** ``clk`` and ``hclk`` are asynchronous in function mode, as in
  the block, and their crossings stay inside it. The minimum period of each
  clock pin in the models is that of its full-cycle paths inside the block:
  ``clk`` 853.9 ps at SS, 611.4 at TT and 488.7 at FF, ``hclk`` 1,113.5, 789.8
  and 607.6 (``inc_CORNER.lib``). The worst setup of the sign-off, +41.3 ps
  at SS, is inside the fit's divider, and the worst hold, +6.9 ps at FF, on a
  scan path between two gated groups, both inside the block.
* **Clock tree.** Each model carries the insertion delay from the clock pin to
  the earliest and latest register or SRAM clock pin (``min_clock_tree_path``
  and ``max_clock_tree_path``). The block's port budgets count from the *mean*
  arrival at its registers, which ``inc_CORNER_clock.tsv`` gives with the
  earliest and latest. Balance the top's registers that talk to a copy to that
  mean, not to the latest.

The clock files give, from the clock pin with 50 ps of slew and the block's
derates, the mean arrival at the registers (the SRAMs left out, as the port
budgets count it) and the earliest and latest of registers and SRAMs, each
midway between its early and late arrival, and the early arrival at the port
gates of the clock's reset input. The models' clock tree paths are
the earliest and latest arrival at any clock pin without derates, read here
at 50 ps and set against flat timing of the same pins. The last columns give
the slack of each clock's full-cycle paths inside the block, flat, the
number of clock pins that the clock files count, and the port gates' arrival.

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

``make column`` does all of what follows for eight copies and compares the
copies with the block alone. Each copy came out equal to the block to the
hundredth of a ps (setup +35.05 ps at SS, hold +9.40 ps at FF on the router's
extraction, against sign-off's +41.3 and +6.9, so the router's extraction
reads hold 2.5 ps better than sign-off's). Eight copies took 3.6 GB and about
six minutes a corner in the router. Scan shift is timed the same way with each
copy's ``inc_shift.sdc``, and there too every copy equals the block alone
(setup +4,700.83 ps at SS, hold +9.40 ps at FF, 12 s a corner).

* **Netlist.** Read ``inc.v`` once, and give each copy's ports top ports of
  their own. Link from Liberty alone, without the LEFs. With the LEFs read the
  router keeps the design flat in its database, and ``current_instance``
  then finds none of a copy's cells. Taps and fillers link as empty boxes.
* **Parasitics.** ``read_spef -path u_inc_N inc.spef`` does not join a port
  net to the top port that drives or loads it, which left the west inputs
  1.0 ps optimistic at SS. With unread inputs tied off it refuses the file.
  Instead, write a copy of ``inc.spef`` for each copy with every name under
  ``u_inc_N/`` and the port nodes named after the copy's top ports
  (``scripts/column_spef.py``), and read each at the top without ``-path``.
* **Inner exceptions.** Apply the ``set_max_delay``, ``set_false_path`` and
  ``set_disable_timing`` lines of ``inc_func.sdc`` with ``current_instance
  u_inc_N`` for each copy, but first rename the block's ports in them to the
  copy's top ports.
  ``get_ports`` searches the top whatever the current instance, so as written
  the reset and ``scan_out`` lines did nothing and the ``scan_in`` line kept
  only the lockup latches.
* **Context.** The clocks, port delays, drivers and loads of ``inc_func.sdc``
  (or ``inc_shift.sdc``) go to each copy's top ports, with each
  ``-reference_pin`` moved to the same register in the copy. One clock on all eight ``clk`` ports (and one on the
  ``hclk`` ports) keeps each copy's own driver and load.

Each of the 16 inner exceptions matched in every copy, the six disabled pins
of the test bypass among them, and ``check_setup`` found no unconstrained
endpoint. It names the two resets of each copy as inputs without a delay, as
it does for the block alone, because our constraints leave them unclocked and
bound only by ``set_max_delay``. The shift constraints have no exception, and
``check_setup`` found nothing in shift mode.

Resets through the models
-------------------------

In function mode a reset reaches the logic only through the clear and set
pins of its port gates, the two flops at the input of each
``inc_reset_sync``. Next to them sits the test bypass, which synthesis builds
with a consensus term (the reset input or the gate flop). The case analysis of
``test_mode`` cannot turn that term off, so the timer ran each reset through
the bypass into the logic and the gated ports. Flat timing left those paths
untimed, because the resets have no input delay, but the models took them as
the resets' setup arcs and as arcs from ``rst_n`` to ``s_axis_tready`` and
``m_axis_tvalid`` and from ``hresetn`` to ``hreadyout`` and ``hresp``. The
889 ps line then read -288.5 ps on ``hresetn`` at SS, against +577.0 ps flat.
The constraints now disable the bypass inputs on the reset nets (30cda71), and
the models have neither kind of arc.

A model's reset arc is then the recovery check at the port gates, counted from
their clock pin. The block's bound ignores clock latency, so a line that
restates it at 889 ps leaves the port gates' clock arrival inside the arc and
reads that much more slack than flat timing, 188.9 ps on ``rst_n`` and
99.0 ps on ``hresetn`` at SS on the layout of release 1.0. The reset lines above therefore take the early
arrival at the port gates off the bound. The clock files give it, and the
clock table above lists it. In the column of eight the lines then give the
flat slack within 4.0 ps in every copy:

.. list-table:: Reset bounds of every copy in the column, ps (``make column`` on the release 1.1 layout)
   :header-rows: 1

   * - reset
     - corner
     - flat
     - through the models
     - difference
   * - ``rst_n``
     - SS
     - +506.98
     - +510.96
     - +3.98
   * - ``hresetn``
     - SS
     - +698.34
     - +698.79
     - +0.45
   * - ``rst_n``
     - FF
     - +692.64
     - +690.54
     - -2.10
   * - ``hresetn``
     - FF
     - +791.88
     - +788.11
     - -3.77

The models' other port arcs agree with flat timing of the column within
0.83 ps at SS and 0.79 ps at FF in every copy.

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

On the layout of release 1.1 the check passes at all three corners. The first table counts the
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

What the top must still check
-----------------------------

* Hold at the top, flat. Each copy has +6.9 ps at FF in sign-off, and flat
  timing inside a larger design can read a few ps worse than the block alone.
* Its reset distribution to every copy, with the reset lines of each corner.
  The port gates' arrival differs by corner, so each corner's lines take it
  from that corner's clock file.
* Its own clock tree, balanced to the mean arrival of ``inc_CORNER_clock.tsv``.
* Its supply drop from the bumps to the M9 straps, within 0.8% on each
  rail, with the Pad straps that *Supplies* asks for.
* Timing with its own extraction. The column was timed with the router's
  parasitics of each copy, and sign-off's extraction gave the block 1.9 ps
  more setup slack.
* DRC and LVS with the SRAMs' real layouts and the SRAMs' timing at SS and FF,
  since the kit ships black boxes and a typical view only.

What changed since release 1.0
------------------------------

Release 1.0 handed over the layout of aacc468. Release 1.1 adds clock gates
to cut the standard cells' power and keeps the function, the ports, the pin
plan, the outline and the constraints' budgets. For the top:

* **Power.** On the testbench's workload at SS the standard cells take
  14.31 mW instead of 24.75 (clock tree 3.05, flops 7.96 and logic 3.31 mW),
  and the block 82.04 mW instead of 92.52, of which the SRAMs' 67.73 mW is an
  estimate as before. The static drop fell to 0.89% on ``VDD`` and 1.01% on
  ``VSS``. Since release 1.1 the limits split the chip's 2% as 1.2% for each
  macro and 0.8% for the top (see *Supplies*).
* **Clock tree.** 26 new clock gates (45 in all) sit at the roots of the fit,
  the peak locator, the SRAMs' read capture, the symbol store's write data and
  five groups of the transform engine, and 10,623 flops now hang below a gate.
  The tree from ``clk`` reaches every register and SRAM clock pin within
  296 ps at SS, 221 ps at TT and 183 ps at FF, with 67, 51 and 46 ps of skew.
  The SRAM clock pins stay on the ungated tree. ``scan_en`` now also holds
  every gate open in scan shift, and must stay low in function mode, as
  before. The pin capacitance of ``clk`` rose from 6.9 to 8.0 fF.
* **Margins.** Hold at FF fell from +9.4 to +6.9 ps, because the gated
  branches part from the others near the root. Setup at SS rose from +32.7 to
  +41.3 ps.
* **Views.** Every view was written again from the new layout. The pins and
  the abstract are unchanged. The models' port arcs agree with flat timing
  within 3.51, 2.69 and 2.10 ps at SS, TT and FF (2.28, 1.93 and 1.90 at
  release 1.0).
* **Resets.** The function mode's constraints disable the test bypass on the
  reset nets (30cda71), so the models lost the resets' paths through it: 630
  setup and 630 hold figures a corner where there were 634, and no
  input-to-output arc where there were 16. The clock files gained the port
  gates' early arrival, and the reset lines take it off their bound, so that
  they give the slack of flat timing (*Resets through the models*).
* **Scan shift** of the column is timed flat, and every copy equals the block
  alone (``runs/column.rst``).
* **Notes.** The pin, model and clock tables are generated from the views and
  held to them by ``make check-views``.
