The column of eight, timed from the hand-off views
==================================================

The chip stacks eight copies of ``inc`` in a column. We built that column from
the hand-off views of the layout of aacc468 (routed DEF md5
532c170e75a0f20303e06899ca07f52a) and timed it the way the top's owner would,
following the integration notes' *Flat timing with the netlist* and *Timing
with the models*, which had not been tried at a top before. ``make column``
does all of it (896828e, f394ffb, and since ec02ec1 and 14e20ba also scan
shift and the reset bounds). It is slow and stays outside CI. The figures
below are of ``make column`` at 14e20ba, on the same layout, with the
function mode's constraints of 30cda71 and the views that ``make views``
wrote from them.

The column
----------

The copies ``u_inc_0`` to ``u_inc_7`` stand in R0 at x = 0, one above the
other, with a channel of 7.29 um under each (``build/column/placement.csv``,
origins at y = 7.29 + 172.8 N um). The channel carries the south pins of the
copy above it: AHB, both clocks, the resets, scan and test. The abstract
blocks M1 to M9 over each copy, so every one of these nets has to turn
sideways in the channel and leave it at an end.

* The pin plan has 124 south pins, 63 on M5 and 61 on M7, both vertical.
* They turn onto the horizontal layers next to them that the top routes
  signals on (M2 to M7, as the block): M4 at 0.048 um and M6 at 0.064 um in
  the kit's technology LEF. With a quarter of each layer kept back, as the
  block's router does, that is 0.75 x (1/0.048 + 1/0.064) = 27.3 tracks a um.
* If the AHB master and the test controller sit at one end of the column,
  all 124 nets cross the channel's end, which needs 124 / 27.3 = 4.54 um,
  plus one M6 pitch clear of each copy's edge: 4.66 um.
* The copies then repeat at a multiple of 8.64 um, the least common multiple
  of the row (0.27 um) and the horizontal pitches (M2 0.036, M4 0.048,
  M6 0.064, M8 0.080), so that every copy's side pins sit on the top's
  tracks as the first copy's do. 165.51 + 4.66 rounds up to 172.8 um, which
  leaves a channel of 7.29 um (27 rows).

``scripts/column_netlist.py`` reads the pin count, the layers and the pitches
from the pin plan and the technology LEF and prints each of these steps.
Every copy's ports get top ports of their own (``copy3_haddr`` and so on).
``clk`` and ``hclk`` are one clock each over the eight copies' clock ports,
so that each copy keeps the driver and load it was signed off with. The 21
input bits that no cell of the block reads (``haddr[1:0]``, ``hsize``,
``htrans[0]``, ``hwdata[31:17]``, the list that sign-off's structure check
gives) are tied low and have no top port.

Each copy's context is the block's own, taken from ``inc_func.sdc`` resolved
on the routed netlist: the port delays with their ``-reference_pin`` moved to
the same register in the copy, the driving cell and load on each port, the
clocks, uncertainties and derates. In the column of models the reference pin
does not exist, so each port delay moves by the corner's mean arrival from
``inc_CORNER_clock.tsv`` (later for inputs, earlier for outputs).

Each session loads one corner: in function mode the block alone at SS and FF,
the flat column at SS and FF, and the column of models at SS, TT and FF, and
in scan shift the block alone and the flat column at SS and FF.

.. list-table:: Sessions of ``make column``, four threads each
   :header-rows: 1

   * - session
     - wall time at f394ffb
     - wall time at 14e20ba
     - peak memory
   * - block alone, SS and FF
     - 4 to 5 s
     - 5 to 6 s
     - 0.9 GB
   * - flat column, SS
     - 3 min 27 s
     - 6 min 20 s
     - 3.5 GB
   * - flat column, FF
     - 4 min 0 s
     - 6 min 10 s
     - 3.5 GB
   * - models, SS, TT and FF
     - about 1 s
     - about 1 s
     - 0.3 GB
   * - shift, block alone, SS and FF
     -
     - 2 s
     - 0.8 GB
   * - shift, flat column, SS and FF
     -
     - 12 to 13 s
     - 3.2 GB

The flat sessions at 14e20ba shared the machine with other runs (a load
average of 15 on its 15 cores), so their times say little.

All eight copies fitted flat: the netlist holds 75,000 cells and 579,000
taps and fillers a copy, and linked from Liberty alone the fillers become
empty boxes. Most of each flat session is the per-port search for the
port arcs below.

Each copy against the block
---------------------------

Every copy's worst setup at SS and worst hold at FF equal the block alone in
the same session type, to the hundredth of a ps. Against sign-off's own
figures (``runs/signoff-aacc468.txt``: setup +32.7 ps at SS, hold +9.4 ps at
FF) the differences are those of the router's extraction against sign-off's,
the same for every copy.

.. list-table:: Worst slack of each copy, ps (``build/column/column_report.txt``)
   :header-rows: 1

   * - copy
     - setup, SS
     - less the block alone
     - less sign-off
     - hold, FF
     - less the block alone
     - less sign-off
   * - ``u_inc_0``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_1``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_2``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_3``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_4``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_5``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_6``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - ``u_inc_7``
     - +30.77
     - 0.00
     - -1.94
     - +10.06
     - 0.00
     - +0.64
   * - block alone
     - +30.77
     -
     - -1.94
     - +10.06
     -
     - +0.64

The worst setup is the west input ``s_axis_tdata[124]`` into
``u_slice_in.skid_data[124]`` in every copy, and the worst hold at FF the scan
input of ``u_fit.fit_angle[7]``. The notes' "about 33 ps" on the router's
extraction is the minimum period of the full-cycle paths inside the block
(889 less 856.3 ps). The port paths come out 2 ps below it here. The block's
hold was 4 to 6 ps worse flat at another top (see ``signoff help closing``).
Here it did not move, but each copy keeps the context it was signed off in
and no wire of the top was modelled, so that margin is not tested here.

Scan shift
----------

Shift is timed flat at SS and FF with each copy's ``inc_shift.sdc``, entered
as the function mode's constraints are: the two 10 ns clocks once over the
column, and the port delays, drivers, loads and the case analysis of
``scan_en`` and ``test_mode`` on each copy's top ports. The shift constraints
have no exception. Every copy equals the block alone in shift mode, to the
hundredth of a ps.

.. list-table:: Worst slack in shift mode, ps (``build/column/column_report.txt``)
   :header-rows: 1

   * - copy
     - setup, SS
     - less the block alone
     - hold, FF
     - less the block alone
     - hold, SS
     - setup, FF
   * - each of ``u_inc_0`` to ``u_inc_7``
     - +4,676.86
     - 0.00
     - +10.06
     - 0.00
     - +25.91
     - +4,787.63
   * - block alone
     - +4,676.86
     -
     - +10.06
     -
     - +25.91
     - +4,787.63

The worst setup is the scan input of ``u_regs.discards[2]`` at both corners.
The worst hold is the scan input of ``u_fit.fit_angle[7]`` at FF, the same
hop and figure as in function mode, since a hold check does not depend on the
period. ``check_setup`` found no input without a delay and no unconstrained
endpoint in shift mode, in the column or for the block alone, because shift
gives every input a delay, the resets included. A shift session of the column
of eight takes 12 s.

The check was seen to fail once. In a column of two copies
(``make column COLUMN_COPIES=2 COLUMN_DIR=build/column-scaled``) we scaled
every capacitance and resistance of ``inc_copy1.spef``, and each net's total,
by 1.5 and ran ``make column`` again, which timed the flat sessions anew:

.. code-block:: text

   FAIL u_inc_1 setup at SS in function mode is -82.69 ps from the block alone
   FAIL u_inc_1 hold at FF in function mode is -15.28 ps from the block alone
   FAIL u_inc_1 setup at SS in shift mode is -58.65 ps from the block alone
   FAIL u_inc_1 hold at FF in shift mode is -15.28 ps from the block alone

Constraint checks
-----------------

The router has no ``report_exceptions``. ``column_timing.tcl`` does its job: for
each exception in each copy it counts the objects each list found (each name
must find exactly one), applies it, and searches the paths that it names. A
bound matches when every endpoint it reaches is timed by it, and a hold cut
when no hold path is left. ``check_setup`` runs with every check.

A disabled pin matches when it is found and no path runs through it.

.. code-block:: text

   flat_SS: 128 of 128 exceptions matched
   flat_SS: check_setup: Warning: There are 16 input ports missing set_input_delay.
   flat_FF: 128 of 128 exceptions matched
   flat_FF: check_setup: Warning: There are 16 input ports missing set_input_delay.
   block_SS: 16 of 16 exceptions matched
   block_SS: check_setup: Warning: There are 2 input ports missing set_input_delay.
   block_SS: check_setup: Warning: There are 21 unconstrained endpoints.
   shift_flat_SS: 0 of 0 exceptions matched
   shift_flat_FF: 0 of 0 exceptions matched

   build/column/flat_SS/exceptions.txt, first copy (the command column left out)
   where    result   objects          endpoints  by_bound  worst_ps
   u_inc_0  matched  -through 1       0          0         -         (six rows)
   u_inc_0  matched  -from 1, -to 67  68         68        666.74
   u_inc_0  matched  -from 1, -to 59  59         59        412.98
   u_inc_0  matched  -from 2, -to 11  4          4         427.53
   u_inc_0  matched  -from 20         20         20        421.42
   u_inc_0  matched  -to 16           16         16        714.85

The six rows first are the disabled inputs of the resets' test bypass, which
``inc_func.sdc`` names as the pins of the routed netlist. The five that follow
are the bound from ``clk`` to the ``hclk`` receivers, from ``hclk`` to the
``clk`` receivers, from the resets to their synchronizers, from the scan
inputs and lockup latches, and to the scan outputs. The five hold cuts after
them match with no hold path left. The bound into the ``clk`` receivers
gained 2.4 ps over the column of f394ffb (410.57 ps), because the slow slew of
the reset net no longer reaches the bypass output that feeds them.

The 16 inputs without a delay are the two resets of each copy, which the
block's constraints leave unclocked and bound by ``set_max_delay`` alone. The
block alone shows the same two. No endpoint of the flat column is left
unconstrained. The block alone has 21, its unread inputs, which the column ties
off.

Through the models, the eight port exceptions of the notes found their pins (8
each for the resets, 128 each for the scan ports) and all matched. The 16
endpoints that ``check_setup`` calls unconstrained there are the resets'
model pins, whose hold check the notes cut and which no clocked path reaches.

What the recipe needed
----------------------

* **Parasitics.** ``read_spef -path u_inc_N inc.spef`` leaves every port net
  with its node at the copy's pin, not joined to the top port that drives or
  loads it (517 partly annotated drivers a copy, 0 for the block alone). On a
  one-copy column that made setup at SS 31.80 ps against the block's 30.77
  (at FF 154.66 against 153.82), with hold unchanged. With the unread
  inputs tied off, the same command refuses the file outright. We write each
  copy's file with its port nodes named after the copy's top ports
  (``scripts/column_spef.py``) and read it at the top without ``-path``. The
  copies then equal the block exactly. The router's messages are in the
  tools folder's ``column-log.txt``.
* **Scope.** With the LEFs read the design goes into the layout database
  flat, and ``current_instance u_inc_0`` then finds none of the copy's cells.
  Linked from Liberty alone (the fillers and taps become empty boxes) it
  does.
* **Port names in the inner exceptions.** Inside a copy ``get_ports`` still
  searches the top, so the exceptions of ``inc_func.sdc`` that name the
  block's ports found nothing: the reset bound and its hold cut and the
  ``scan_out`` bound and its hold cut did nothing, and the ``scan_in`` bound
  kept only its lockup latches (4 of 10 exceptions lost a copy). The script
  renames those ports to the copy's top ports before it enters the copy.
* **Resets through the models.** The notes' reset lines matched but bounded
  something else, until 30cda71 and 14e20ba (next section).

Resets through the models
-------------------------

The column of f394ffb found that the notes' reset lines, restated at 889 ps
on each copy's pins, bound another path than flat timing. That path was not
the asynchronous set and clear of the port gates, which the timer does not
trace, but the test bypass beside them. Synthesis builds the bypass with a
consensus term (the reset input or the gate flop) that the case analysis of
``test_mode`` cannot turn off, and the model writer took each reset's worst
clocked path through it into the logic as the reset's setup arc (on
``hresetn`` into ``u_cdc.u_request_sync.capture`` and the fabric's
registers). The model writer keeps no exception with ``-through`` or
``-to``, so a false path through the bypass changed nothing in the models,
and a false path from the resets alone took their recovery arcs as well. The
router's messages are in the tools folder's ``column-log.txt``.

30cda71 therefore disables the bypass inputs on the reset nets in
``constraints/func.sdc``. The resets then reach only the port gates, in flat
timing and in the models, and the sign-off's constraint checks pass with it
(``signoff run --only sdc,constrained,exceptions`` on this layout: 23, 19 and
3 items passed, with 17 exceptions where there were 16). Flat timing of the
block did not move (setup +30.77 ps at SS, hold +10.06 ps at FF).

What was left between the two readings is the clock latency. A model's reset
arc counts from the port gates' clock pin, while the block's bound ignores
clock latency, so a line at 889 ps reads the port gates' clock arrival as
extra slack. 14e20ba writes the early arrival at the port gates into the
clock files, and the reset lines take it off their bound (703.6 ps on
``rst_n`` and 790.5 ps on ``hresetn`` at SS, 773.0 and 825.7 at FF). The
column then gives the flat slack within 3.9 ps in every copy, and
``column_compare.py`` fails on a reset bound more than 10 ps from flat timing.

.. list-table:: Reset bounds, ps, the same in every copy
   :header-rows: 1

   * - reading
     - ``rst_n``, SS
     - ``hresetn``, SS
     - ``rst_n``, FF
     - ``hresetn``, FF
   * - flat, to the port gates
     - +427.53
     - +577.02
     - +656.42
     - +731.10
   * - models, 889 ps (f394ffb)
     - +10.5
     - -288.5
     - +443.8
     - +290.6
   * - models without the bypass, 889 ps
     - +616.47
     - +676.00
     - +769.88
     - +790.58
   * - models without the bypass, less the port gates' arrival (14e20ba)
     - +431.07
     - +577.50
     - +653.88
     - +727.28

The third row is the check seen to fail once. We gave a column of one copy
the clock files with the port gates' arrival set to zero
(``COLUMN_VIEWS=build/views-nogate COLUMN_DIR=build/column-nogate``), and
``column_compare.py`` failed on all four lines, for example
``FAIL SS: reset bound on u_inc_0 rst_n is 616.47 ps through the model,
427.53 ps flat``. The scaled copy above failed it too.

Models against flat timing
--------------------------

For the port arcs both columns get the context of the view check: the
constraints' driver on every data input, no port exception, and each clock in
turn with every port delay at zero. Unlike the view check, the clock ports
keep the constraints' driving cell instead of 50 ps of slew. Each copy has
1,026 arcs (setup and hold at each input, clock to output early and late),
8,208 in all. The column of f394ffb had ten more, which ran from a reset
through the test bypass: setup and hold from ``hresetn`` against ``clk``, and
clock to output from the other clock at the four gated ports. A difference
is the model's figure less flat timing's.

.. list-table:: Largest differences, ps (the same in every copy)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - SS
     - -2.39 (``hwrite``, ``hclk``)
     - -0.37 (``scan_in[0]``, ``clk``)
     - +0.65 (``m_axis_tdata[55]``)
     - -0.21 (``m_axis_tvalid``)
   * - FF
     - -1.89 (``hwrite``, ``hclk``)
     - -0.36 (``scan_in[6]``, ``clk``)
     - +0.62 (``s_axis_tready``)
     - +0.16 (``scan_out[6]``)

They agree with the view check's own differences (-2.28 ps on ``hwrite`` at
SS), and every copy gives the same spread. No arc is found in one view
alone.

Supply share at the top
-----------------------

Nothing at the top was analysed. The block leaves the top 0.94% on VDD and
0.83% on VSS from its bumps to the block's M9 straps, 5.9 and 5.2 mV at SS
(0.63 V). At sign-off's 92.5 mW at SS a copy draws 147 mA, 5.9 mA a VDD strap
(25 straps) and 5.6 mA a VSS strap (26), spread along 165.5 um. With M9 at
0.4 ohm a square (``signoff help closing``) a 1.6 um strap has 0.25 ohm a um.

* Fed only where the copies meet, at both ends of each strap, the middle of
  a strap would drop r i L^2 / 8 = 30.4 mV on VDD (4.8%), five times the
  share. Joining the straps in the channels alone therefore cannot work.
* The straps have to be fed along their length from above. The only layer
  above M9 is Pad (horizontal), which the abstract leaves open over the
  copies. Pad straps of each net must cross every copy and meet each of its
  M9 straps with V9 cuts. At a pitch p per net the M9 between two of them
  drops r i p^2 / 8. Half the share allows p of 51.7 um on VDD and 49.5 um on
  VSS, so four of each net a copy pitch (43.2 um) fit: 2.1 mV (0.33%) on VDD
  and 2.0 mV (0.32%) on VSS.
* That leaves 0.61% and 0.51% for the Pad straps from the bumps to the
  crossings and the V9 cuts. Their resistance is not in the figures we have,
  so the Pad strap width and the bump pitch along them remain for the top
  to work out. The block draws 2.26 W/mm2, more than the 1.6 W/mm2 at which
  bumps 50 um apart read 1.3% of drop in ``signoff help closing``.
* In each channel the M9 straps continue on the same tracks, which joins the
  copies end to end. The channel's signals stay on M4 and M6 below them.

What was not tried
------------------

The top's own wires, clock tree and reset distribution are not modelled: each
copy sees its ports as it did at sign-off. Flat timing used the router's
extraction and timer, not sign-off's. The Pad layer's resistance and the
bumps are unknown, so the supply figures above are reasoning only. The reset
lines were timed at SS and FF, and at TT only as matched exceptions. The
column was timed on the layout of aacc468 with the constraints of 30cda71,
not on a layout built from them.

On the release 1.1 layout
-------------------------

``make column`` ran again on the views of the release 1.1 layout (3362d36,
routed DEF md5 ``4e52a664``) and passed. Its first try stopped in
``scripts/column_spef.py``: ``538 ports but 536 port nets in the map``. In
this layout repair put buffers in front of ``scan_out[5]`` and ``scan_out[6]``,
whose nets keep the inner names ``_009842_`` and ``_009846_``. The script now
finds a port's net by the port node in its connections as well, and joins it
to the top port. The comparison now reads the block's sign-off figures from
``runs/signoff-1.1.txt`` (``COLUMN_SIGNOFF``).

.. list-table:: The column on the release 1.1 layout, ps (router's extraction)
   :header-rows: 1

   * - figure
     - every copy
     - block alone
     - sign-off
   * - function, setup at SS
     - +35.05
     - +35.05
     - +41.3
   * - function, hold at FF
     - +9.40
     - +9.40
     - +6.9
   * - shift, setup at SS
     - +4,700.83
     - +4,700.83
     -
   * - shift, hold at FF
     - +9.40
     - +9.40
     -
   * - reset bounds through the models less flat, SS
     - +3.98 (``rst_n``), +0.45 (``hresetn``)
     -
     -
   * - reset bounds through the models less flat, FF
     - -2.10 (``rst_n``), -3.77 (``hresetn``)
     -
     -
   * - model port arcs less flat, 1,026 a copy
     - -0.83 to +0.79 at SS, -0.79 to +0.58 at FF
     -
     -

All 128 inner exceptions matched in the flat column at SS and FF, and 8 of 8
through the models at each corner. The flat sessions took 5 min 48 s and
6 min 18 s and 3.6 GB each. Hold at FF reads 2.5 ps better in the router's
extraction than in sign-off's, where release 1.0 read 0.7 ps better.
