Integration
===========

``inc`` is hardened as one macro, and the top level stacks eight copies of it
in a column. This note is for the owner of that top level. It lists what we
hand over, how each file is meant to be used, and how far the timing models
can be trusted. The ports and their meaning are in the *Interface* document,
the floorplan and clocks in the specification's *Floorplan and clocking* and
*Clocks, resets and modes*. The four-lane ``inc4`` has the same ports and is
handed over the same way, and *The four-lane macro* gives its own figures.

We hand over the two-lane layout that ``make layout`` builds from e63a73a,
whose routed DEF has the md5 ``7d0afe9fd7f65fab1bc0a3f5692ce0cd``. It passes
the whole sign-off (``runs/signoff-inc.txt``, figures in
``runs/signoff.csv``), and ``make checks`` and ``make check-views`` pass 7 of
7 and 5 of 5. Every figure below is of that layout, from its sign-off, its
checks, ``make views`` or ``make column``, unless it is marked as of release
1.0 or 1.1 or belongs to ``inc4`` in *The four-lane macro*. Release 1.0 is the
layout of aacc468 (routed DEF md5 ``532c170e75a0f20303e06899ca07f52a``) and
release 1.1 the layout of 3362d36 (routed DEF md5
``4e52a664b94f6cd325d91a66780eafa5``). What changed for the top since release
1.1 is listed at the end.

The pin, model and clock tables are generated from the views by ``make
views`` and included from ``doc/views``. The first line of each names the
files and the layout that it was built from, and ``make check-views`` fails
when a copy in ``doc/views`` differs from the table that it builds.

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

The chip's 2% of static drop per rail is shared between the levels, because
their drops add. Each macro may take 1.2% from its M9 straps to its cells, and
the top keeps 0.8% from its bumps to the macros' straps. The block's own drop,
with every strap held at the supply, is 0.83% on ``VDD`` and 1.04% on ``VSS``
(sign-off at SS, with the SRAMs counted at 4 and 2 mW), within its 1.2%. The
top's drop from its bumps to these straps must stay within 0.8% on each rail,
whatever the block leaves unused.

The supplies are the block's own M9 straps, 1.6 um wide, which run north to
south over the whole height: 25 of ``VDD`` centred at 7.91 um and every
9.54 um after it, 26 of ``VSS`` at 3.14 um and every 9.54 um after it (the pin
plan lists each). The top continues them across each channel on the same
tracks, which joins the copies end to end, but joining them there alone is
far from enough. On the testbench's workload at SS a copy takes 82.2 mW, of
which the SRAMs' 67.74 mW is an estimate. That is 130 mA at 0.63 V, about
5.2 mA a strap, and a 1.6 um strap of M9 has 0.25 ohm a um, so a strap fed
only at its two ends drops 27 mV (4.3%) at its middle.

The top must therefore feed every strap along its length from the Pad layer,
the only layer above M9, which the abstract leaves open. Pad straps of each
net cross every copy and meet each M9 strap of their net with V9 cuts. Four of
each net a copy pitch (43.2 um apart) leave 1.8 mV (0.29%) on the M9 between
two of them for ``VDD`` and 1.8 mV (0.28%) for ``VSS``, with the current
spread evenly over the straps and along them. The rest of the top's 0.8%,
0.51% on ``VDD`` and 0.52% on ``VSS``, is for the Pad straps from the bumps
to the crossings, whose width and bump pitch the top works out with the kit's
Pad resistance. None of this has been analysed.

Timing with the models
----------------------

Each model was written in a session of the router that loaded its corner's libraries
alone, since with several corners loaded a fast model takes figures of the
slow corner and hides misses at the top, from ``constraints/func.sdc`` without
its ``set_driving_cell``, since a model counts the clock port's driver into
every arc. Use them as follows. The copies are named ``u_inc_0`` to
``u_inc_7`` here.

* **Mode.** The models are the function mode, with ``scan_en`` and
  ``test_mode`` held at 0. ``scan_en`` also holds every clock gate open, so
  it must stay low in function mode. Time scan shift at the top flat, with
  ``inc.v``, ``inc.spef`` and each copy's ``inc_shift.sdc``, as the column
  was timed (below).
* **Drivers and loads.** Drive every input from a real cell. The models hold
  each pin's capacitance (``clk`` 9.8 fF, ``hclk`` 2.7 fF in ``inc_SS.lib``).
  The tables of the clock pins run over their slew up to 307 ps on ``clk``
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
  gates' early arrival off the bound, 201.2 ps of ``clk`` and 91.9 ps of
  ``hclk`` at SS (*Resets through the models*). The models have no arc from
  an input to an output.
* **Clocks.** ``clk`` and ``hclk`` are asynchronous in function mode, as in
  the block, and their crossings stay inside it. The minimum period of each
  clock pin in the models is that of its full-cycle paths inside the block,
  for ``clk`` 850.9 ps at SS, 615.8 at TT and 490.2 at FF, and for ``hclk``
  1,149.7, 816.2 and 626.3 (``inc_CORNER.lib``). The worst setup of the
  sign-off, +36.6 ps at SS, is from the input ``s_axis_tdata[167]`` into the
  input slice, timed with its port budget (*Port budgets*). The worst hold,
  +8.5 ps at FF, is inside the block, from the symbol store's write data into
  an SRAM.
* **Clock tree.** Each model carries the insertion delay from the clock pin to
  the earliest and latest register or SRAM clock pin (``min_clock_tree_path``
  and ``max_clock_tree_path``). The block's port budgets count from the *mean*
  arrival at its registers, which ``inc_CORNER_clock.tsv`` gives with the
  earliest and latest. Balance the top's registers that talk to a copy to that
  mean, not to the latest. The checks measure the block's tree from ``clk``
  over 15,313 clock pins. Its latest pin is at 298.0, 222.3 and 181.5 ps at
  SS, TT and FF, with 55.2, 43.5 and 39.0 ps of skew.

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
hundredth of a ps, with setup +31.33 ps at SS and hold +10.04 ps at FF on the
router's extraction. Against sign-off's +36.6 and +8.5 ps, the router's
extraction reads setup 5.2 ps worse and hold 1.6 ps better. Eight copies took
3.6 GB and six to seven minutes a corner in the router. Scan shift is timed
the same way with each copy's ``inc_shift.sdc``, and there too every copy
equals the block alone (setup +4,672.41 ps at SS, hold +10.04 ps at FF, 22 s
a corner).

* **Netlist.** Read ``inc.v`` once, and give each copy's ports top ports of
  their own. Link from Liberty alone, without the LEFs. With the LEFs read the
  router keeps the design flat in its database, and ``current_instance``
  then finds none of a copy's cells. Taps and fillers link as empty boxes.
* **Parasitics.** ``read_spef -path u_inc_N inc.spef`` does not join a port
  net to the top port that drives or loads it, which left the west inputs
  1.0 ps optimistic at SS on the release 1.0 layout. With unread inputs tied
  off it refuses the file. Instead, write a copy of ``inc.spef`` for each
  copy with every name under ``u_inc_N/`` and the port nodes named after the
  copy's top ports (``scripts/column_spef.py``), and read each at the top
  without ``-path``.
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

Each of the 15 inner exceptions matched in every copy, the five disabled pins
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
``m_axis_tvalid`` and from ``hresetn`` to ``hreadyout`` and ``hresp``. On
the release 1.0 layout the 889 ps line then read -288.5 ps on ``hresetn`` at
SS, against +577.0 ps flat. The constraints now disable the bypass inputs on
the reset nets (30cda71), and the models have neither kind of arc.

A model's reset arc is then the recovery check at the port gates, counted from
their clock pin. The block's bound ignores clock latency, so a line that
restates it at 889 ps leaves the port gates' clock arrival inside the arc and
reads that much more slack than flat timing (188.9 ps on ``rst_n`` and
99.0 ps on ``hresetn`` at SS on the release 1.0 layout). The reset lines above
therefore take the early arrival at the port gates off the bound. The clock
files give it, and the clock table above lists it. In the column of eight the
lines then give the flat slack within 5.1 ps in every copy:

.. list-table:: Reset bounds of every copy in the column, ps
   :header-rows: 1

   * - reset
     - corner
     - flat
     - through the models
     - difference
   * - ``rst_n``
     - SS
     - +516.87
     - +521.93
     - +5.06
   * - ``hresetn``
     - SS
     - +688.35
     - +689.06
     - +0.71
   * - ``rst_n``
     - FF
     - +696.54
     - +694.77
     - -1.77
   * - ``hresetn``
     - FF
     - +786.39
     - +782.73
     - -3.66

The models' other port arcs agree with flat timing of the column within
1.70 ps at SS and at FF in every copy.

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

The check passes at all three corners. The first table counts the figures
compared at each corner, the second gives the largest differences. A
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

The four-lane macro
-------------------

``inc4`` is the same core at four lanes. Its top is a wrapper whose instance
``u_inc`` holds ``inc`` with ``LANES`` set to 4, and it has exactly the ports
of ``inc``. Everything above holds for it with ``inc4`` in place of ``inc`` in
the file, cell and library names (``inc4.lef``, ``inc4_SS.lib`` and so on),
and only the figures differ. We hand over the layout that ``make layout
LEVEL=inc4`` builds from e63a73a, whose routed DEF has the md5
``5779c0487998ce85ef47d3fb5040873e``. It passes the whole sign-off
(``runs/signoff-inc4.txt``), and ``make checks`` and ``make check-views``
pass 7 of 7 and 5 of 5 at this level. ``make views LEVEL=inc4`` writes the
views into ``build/inc4/views``, and the tables of this section are included
from ``doc/views/inc4``.

The pin rule is that of ``inc``. The 538 signal pins sit in the same groups
on the same edges and layers, none on the north edge, and every
``m_axis_tdata`` pin faces the ``s_axis_tdata`` pin of its index. The outline
is larger, so the offsets move, and the M9 straps keep their width and pitch
but start the other way round, with ``VDD`` nearest the west edge.

.. list-table:: ``inc4`` against ``inc``, in um
   :header-rows: 1

   * - figure
     - ``inc``
     - ``inc4``
   * - die, width and height
     - 247.212 x 165.51
     - 257.742 x 172.53
   * - signal pins, west, east and south
     - 267, 147, 124
     - 267, 147, 124
   * - ``VDD`` straps, first centre and pitch
     - 25, 7.910 and 9.540
     - 27, 3.662 and 9.540
   * - ``VSS`` straps, first centre and pitch
     - 26, 3.140 and 9.540
     - 27, 8.432 and 9.540
   * - copy pitch and channel in a column of eight
     - 172.8 and 7.29
     - 181.44 and 8.91

The copy pitch is derived as in *Placing the copies*. Here 172.53 + 4.66 um
rounds up to 21 times 8.64 um, and the channel holds 33 rows.

.. include:: views/inc4/pins.rst

The scan chains are 16 of 1,112 or 1,113 flops with 4 lockup latches, and
the seven synchronizers stay outside them.

Sign-off gives ``inc4`` a static drop of 0.53% on ``VDD`` and 1.00% on
``VSS`` at SS, within the macro's 1.2%. On the workload at SS the block takes
86.88 mW, 19.27 mW of it in the standard cells (clock tree 4.30, flops 10.41
and logic 4.56 mW) and 67.61 mW in the SRAMs, which is an estimate as for
``inc``. That is 138 mA at 0.63 V, or 5.1 mA on each of the 27 straps of a
net. With four Pad straps of each net a copy pitch (45.36 um apart), as
*Supplies* asks, the M9 between two of them drops 1.9 mV (0.30%) on either
rail, and 0.50% of the top's 0.8% is left for the Pad straps.

The worst setup of the sign-off, +31.3 ps at SS, is from the input
``s_axis_tdata[101]`` into the input slice, and the worst hold, +8.3 ps at FF,
is on a scan path inside the output unit. The models give the clock pins
these figures:

.. list-table:: Clock pins in the ``inc4`` models
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
   * - capacitance, fF (``inc4_SS.lib``)
     - 6.6
     - 3.2
   * - slew covered by the tables, ps (``inc4_SS.lib``)
     - 314
     - 319
   * - minimum period at SS, TT and FF, ps
     - 856.9, 614.8, 487.8
     - 1,114.1, 792.2, 610.4

The checks measure the tree from ``clk`` over 17,559 clock pins. Its latest
pin is at 304.6, 230.6 and 192.7 ps at SS, TT and FF, with 67.7, 55.6 and
51.9 ps of skew. The reset lines of *Timing with the models* take the port
gates' arrival from ``inc4_CORNER_clock.tsv``, 210.2 ps of ``clk`` and
95.2 ps of ``hclk`` at SS.

.. include:: views/inc4/clocks.rst

``make check-views LEVEL=inc4`` compares the ``inc4`` models with flat timing
of ``inc4.v`` and ``inc4.spef`` as described in *How far the models can be
trusted*. It passes at all three corners, and the largest difference is
0.92, 0.99 and 1.21 ps at SS, TT and FF.

.. include:: views/inc4/models.rst

``make column LEVEL=inc4`` stacks eight copies (``u_inc4_0`` to ``u_inc4_7``)
at the pitch above and times them as *Flat timing with the netlist*
describes, and it passes its comparison. Every copy equals ``inc4`` alone to
the hundredth of a ps, and each of its 17 inner exceptions matched in every
copy. The models' port arcs other than the resets agree with flat timing of
the column within 0.64 ps at SS and 0.57 ps at FF. Eight copies took 3.9 GB
and about ten minutes a corner in the router.

.. list-table:: Column of eight ``inc4``, the same in every copy, ps
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup at SS, hold at FF, function mode
     - +28.30
     - +10.05
   * - the same in scan shift
     - +4,496.81
     - +10.05
   * - ``rst_n`` bound, flat
     - +492.39
     - +685.17
   * - ``rst_n`` bound, models less flat
     - +3.23
     - -2.49
   * - ``hresetn`` bound, flat
     - +642.61
     - +762.81
   * - ``hresetn`` bound, models less flat
     - +1.27
     - -3.30

Against sign-off's +31.3 and +8.3 ps, the router's extraction reads setup
3.0 ps worse and hold 1.7 ps better.

What the top must still check
-----------------------------

* Hold at the top, flat. Each copy has +8.5 ps at FF in sign-off (``inc4``
  +8.3 ps), and flat timing inside a larger design can read a few ps worse
  than the block alone.
* Its reset distribution to every copy, with the reset lines of each corner.
  The port gates' arrival differs by corner, so each corner's lines take it
  from that corner's clock file.
* Its own clock tree, balanced to the mean arrival of ``inc_CORNER_clock.tsv``.
* Its supply drop from the bumps to the M9 straps, within 0.8% on each
  rail, with the Pad straps that *Supplies* asks for.
* Timing with its own extraction. The column was timed with the router's
  parasitics of each copy, and sign-off's extraction gave the block 5.2 ps
  more setup slack and 1.6 ps less hold slack (``inc4`` 3.0 and 1.7 ps).
* DRC and LVS with the SRAMs' real layouts and the SRAMs' timing at SS and FF,
  since the kit ships black boxes and a typical view only.

What changed since release 1.1
------------------------------

The layouts were built again from the scan stage on because the seven
synchronizers (every ``inc_sync`` and ``inc_reset_sync``) are now plain flops
outside the scan chains. In release 1.1 the ten flops of the five
clock-crossing synchronizers were scan flops in chains (run record
*Synchronizers outside the scan chains*). The chains therefore hold other
flops than before, 16 chains of 972 flops each with 2 lockup latches, where
release 1.1 had 972 or 973, so scan patterns must be generated from this
``inc.v`` and not from that of release 1.1. The function, the ports, the
outline, the pin tables and the port budgets are those of release 1.1.
``inc4`` is handed over for the first time (*The four-lane macro*).

The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - now
   * - setup at SS, hold at FF (sign-off)
     - +41.3 ps, +6.9 ps
     - +36.6 ps, +8.5 ps
   * - static drop, ``VDD`` and ``VSS``
     - 0.89%, 1.01%
     - 0.83%, 1.04%
   * - power on the workload at SS, block and standard cells
     - 82.04 mW, 14.31 mW
     - 82.20 mW, 14.46 mW (82.26 mW, 14.52 mW on the ``workload`` case of 32de5ad, which has two symbols more)
   * - latest clock pin from ``clk`` at SS, TT and FF
     - 296, 221, 183 ps
     - 298.0, 222.3, 181.5 ps
   * - clock skew at SS, TT and FF
     - 67, 51, 46 ps
     - 55.2, 43.5, 39.0 ps
   * - pin capacitance of ``clk`` and ``hclk`` (``inc_SS.lib``)
     - 8.0 fF, 2.4 fF
     - 9.8 fF, 2.7 fF
   * - minimum period of ``clk`` and ``hclk`` at SS
     - 853.9 ps, 1,113.5 ps
     - 850.9 ps, 1,149.7 ps
   * - port gates' early arrival at SS, ``clk`` and ``hclk``
     - 189.9 ps, 92.8 ps
     - 201.2 ps, 91.9 ps
   * - models against flat timing at SS, TT and FF, largest
     - 3.51, 2.69, 2.10 ps
     - 3.94, 2.74, 2.21 ps
   * - column, each copy's setup at SS and hold at FF
     - +35.05 ps, +9.40 ps
     - +31.33 ps, +10.04 ps
