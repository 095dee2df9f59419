Hold buffers of release 1.1
===========================

The routed layout of release 1.1 (88293c7, routed DEF md5 ``4e52a664``,
netlist md5 ``e6b90829``) holds 9,089 hold buffers, 11.8% of its 76,949
cells and 578.1 um2 (5.3%) of its cell area. They are the instances named
``hold<N>``, a name that only the flow's hold repair gives, and every one is
a delay cell: 6,752 HB1xp67 (one of them SLVT), 1,636 HB2xp67, 444 HB3xp67
and 256 HB4xp67. The delay cells that slew and timing repair use
(``rebuffer<N>``, ``load_slew<N>``) and the port buffers are not counted. The
tree stage added 6,007 of them, the repair on global routes 2,998 and the
routed ECO 84 (names found in each stage's DEF of the same build). In the
power table of the sign-off run ``inc-lock12`` on this layout they take
0.109 mW of the logic's 3.31 mW on the workload at SS, so they matter for
area and cell count far more than for power.

Method
------

``make hold-buffers`` (``scripts/hold_buffers.py`` and
``scripts/hold_buffers.tcl``) times two copies of the routed netlist: the
netlist as routed, and a copy with every hold buffer taken out and the nets on
both sides of it joined. The joined net keeps the routed parasitics of both
nets, joined where the buffer stood, so the wire to and from the buffer's
place stays in. Both copies are timed at SS, TT and FF in both modes, one
corner and mode a session, with the constraints and derates that sign-off
uses and the parasitics of sign-off's extraction (``inc-lock12``, one
extraction for all corners). The routed copy gives sign-off's worst hold in
all six runs, 17.23, 13.74 and 6.92 ps at SS, TT and FF in both modes.

OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1,
so in shift mode every register behind a gate would go untimed. The script
reads the register libraries from copies in its work folder, with the clock
gates' arc condition ``(ENA) + (!ENA * SE)`` taken out. Without it, 7,629
buffers had no timed path in shift mode.

Each buffer is judged by the worst hold path through the pins that it drives,
directly or through more hold buffers. It fails at a corner when that path
misses hold in the bypassed copy in either mode. Its class is that of the
same path where the bypassed copy is worst, in this order:

.. list-table::
   :header-rows: 1

   * - class
     - worst hold path without the buffers
   * - SRAM inputs
     - ends on an SRAM pin
   * - port registers
     - starts at an input port (inputs) or ends at an output port (outputs)
   * - crossings timed in shift
     - launched by ``hclk`` and captured by ``clk``
   * - gated branches
     - its launch and capture clock paths part above a clock gate that only one of them passes
   * - scan inputs
     - any other that ends on a scan input
   * - the rest
     - any other

The column *need* estimates how many buffers the flow's 10 ps routed margin
really takes. For each chain of buffers on the same pins, the hold that the
chain gives (routed less bypassed slack) is shared evenly among its buffers,
and the need is the number of them that brings the bypassed slack up to
10 ps at the worst corner and mode.

The script fails when a buffer has no timed path in any run, when a report or
one of its sections is missing, or when a report lacks a buffer. It was seen
to fail on damaged copies of the reports, and on a netlist with a buffer
renamed ``hold99999``::

   hold_buffers: FAIL .../lead/routed_FF_func.tsv has no SRAM leads
   hold_buffers: FAIL .../rows/bypassed_TT_shift.tsv lacks 1 buffers, hold4242 among them
   hold_buffers: FAIL hold4242 drives no pin on a timed hold path in any run, so it cannot be classified
   hold_buffers: FAIL hold99999 is named as a hold buffer but is a BUFx2_ASAP7_75t_L with pins ['A', 'Y']

While it was written, it also stopped on ``hold866``, whose only load is the
port buffer of ``scan_out[12]`` and which had no timed path before the clock
gate fix.

Results
-------

The corners nest: a buffer that fails at SS also fails at TT and FF, and one
that fails at TT also fails at FF. Only 2,684 of the 9,089 buffers have
endpoints that miss hold without them at FF, 4,704 are there for the margin
alone and 1,701 have 10 ps or more without them at every corner.

.. code-block:: text

   endpoints                 buffers  fail at SS, TT, FF  at TT, FF  at FF  only the margin  surplus  on SI   need
   SRAM inputs                   689                   0          0     81              263      345      0    344
   port registers: inputs        514                 222         31     29              211       21     17    478
   port registers: outputs       159                   0          0      0                0      159      0      0
   gated branches              7,035                 176        616  1,288            3,934    1,021  6,607  4,473
   crossings timed in shift      177                 177          0      0                0        0      0    118
   scan inputs                   489                   0         23     41              291      134    489    321
   the rest                       26                   0          0      0                5       21      0      4
   total                       9,089                 575        670  1,439            4,704    1,701  7,113  5,738

Worst hold of the bypassed copy is -18.9, -22.1 and -27.6 ps at SS, TT and FF
in function mode, and -85.9, -65.6 and -59.9 ps in shift mode. One SRAM
address input of the bypassed copy at FF::

   u_symbol_store.addr[0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)      137.8
   u_symbol_store.addr[0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)       170.9
   _076119_/Y (INVxp67_ASAP7_75t_L)                                  191.5
   u_symbol_store.u_bank0_lo.u_macro/addr_in[0] (fakeram_256x128)    192.6   data arrival
   u_symbol_store.u_bank0_lo.u_macro/clk (fakeram_256x128)           149.2
   clock uncertainty 8.0, reconvergence pessimism -13.2, hold 50.0   194.0   data required
                                                                      -1.4   slack (VIOLATED)

Causes and changes for inc4
---------------------------

Each change below is meant for the four-lane build alone, as a setting in
``flow/settings.tcl`` that keeps inc's present value for inc, so that inc's
layout does not change. Each estimate takes one change at a time on this
layout's timing, as the need it leaves. Taken together, with each buffer
counted once, they bring the need from 5,738 to about 904.

.. code-block:: text

   buffers on          change                                              buffers   need  need after
   SRAM inputs         lead of 25 ps at FF over the channel flops              689    344         106
   SRAM inputs         lead of 25 ps at SS, scaled to FF                       689    344         300
   scan inputs         chains kept to one gate group at a time (47 groups)   7,113  4,739         553
   input ports         20 ps of minimum input delay                            514    478         176
   crossings in shift  no hold check into the D pins in shift                  177    118           0
   every buffer        the FF lead, chains, ports and crossings              9,089  5,738         904

**Scan chains across gate groups.** 7,113 of the buffers, 78%, sit on scan
inputs, and 6,606 of those on the 5,252 scan inputs whose flop is fed by a flop
below another clock gate, or below none. The 7,376 scan inputs fed from a
flop on the same leaf buffer hold 5 buffers. The chains are stitched by
location before the tree exists, so they cross between the 47 gate groups
(45 gates, and the ungated flops of each clock) at every turn. The gated
branches part from the rest right below the root buffer or one level down
(4,455 and 2,478 of the 7,035 gated-branch buffers), and the gate and its own
subtree then add three or four cells that the two paths do not share. The
nominal skew of these pairs is small (median 0.8 ps at FF), but the derates
on the unshared clock paths are not given back by reconvergence, so the
clock takes 24.3 ps of hold from a gated-branch path against 17.8 ps from
other scan paths (medians at FF). The functional paths between branches hold
only 428 buffers, of which about 72 are needed, so the gates' place near the
root costs hold through the scan chains almost alone. Change: the stitch
stage puts each gate group into the chains as one block, as it already does
for the ``hclk`` flops, and orders the stripes inside it
(``scan_group_by_gate`` set for inc4). The chains then cross a group boundary
about 63 times (groups and chains). Estimate: need 4,739 to about 553, if the
pairs inside a group share leaves as often as they do now.

**SRAM clock lead.** Against the channel flops, the lead is 24.6 ps at SS,
21.1 at TT and 19.3 at FF on average (table below). The tree stage sizes each
SRAM's clock buffer for 25 ps at SS, and the lead shrinks with the buffers'
delays towards FF, while the SRAMs' 50 ps hold does not. The SRAM inputs
therefore fail only at FF (81 buffers). A lead of 25 ps at FF would leave a
need of about 106 of the present 344. A lead of 25 ps at SS, which the tree
stage aims at now, leaves about 300. The lead costs nothing measurable on the
SRAM inputs' setup, which has at least 403 ps at SS. Change: the tree stage
measures the lead at the fast corner (``sram_lead_corner`` set to fast for
inc4, slow for inc), with the same 25 ps target, and hangs an SRAM one level
higher where even the fastest buffer of the list leaves it short.

.. code-block:: text

   SRAM                           lead SS    TT    FF  input setup SS  buffers  need  need at 25 ps
   u_obs_table.u_bank0               29.2  20.9  16.2             539       26    12              0
   u_obs_table.u_bank1               23.6  19.4  17.2             578       31    13              0
   u_symbol_store.u_bank0_hi         23.2  20.9  19.9             576       59    54              8
   u_symbol_store.u_bank0_lo         24.2  20.3  18.4             598      113   111             12
   u_symbol_store.u_bank1_hi         23.0  20.8  20.1             568      122     5              0
   u_symbol_store.u_bank1_lo         21.2  18.6  17.1             550      131    87             79
   u_transform.u_buf_a_hi            29.8  26.3  24.2             403       23     4              1
   u_transform.u_buf_a_lo            18.4  17.2  16.7             467       90    37              0
   u_transform.u_buf_b_hi            28.7  25.6  23.9             511       41     6              5
   u_transform.u_buf_b_lo            24.8  21.4  19.8             544       53    15              1
   mean, total or worst              24.6  21.1  19.3             403      689   344            106
   over all registers                15.6  14.0  13.0

The README's 18.3 ps at SS and 14.8 ps at FF are measured against the mean of
all registers (``make checks``), on the router's own extraction. The same
script on that extraction gives 18.3 and 14.7 ps against all registers, and
26.5 and 20.8 ps against the channel flops. Against the channel flops, which
launch the SRAMs' inputs, the layout is close to the plan at SS.

**Input port registers.** 514 buffers sit on inputs, 454 of them on
``s_axis_tdata``, and 222 fail at every corner. The registers are clocked at
the mean (median -1.2 ps from it at FF), so the tree is not the cause. A
minimum input delay of 0 from the mean arrival lets the input change with
the clock edge, and the derates and 8 ps of uncertainty then need a few
buffers on every bit. Change: inc4's port budgets give the west stream and
AHB inputs a minimum input delay of 20 ps, about a fast flop's clock to
output at FF (30 ps) less 10 ps for the top's skew. This needs the top's
agreement in the *Integration* document before the block relies on it.
Estimate: need 478 to about 176.

**Output port registers.** 159 buffers stand between the east output
registers and their port buffers. All were added by the repair on global
routes, and without them the outputs keep 42 to 63 ps of hold at every
corner. A session with the slow and fast corners together, as the flow
times, gave nearly the same on the bypassed copy (45.5 against 47.4 ps on
``m_axis_tdata[67]``). Why the route stage saw a
miss there was not found. They go with the routed trim below.

**Crossings timed in shift.** 177 buffers lead from ``hclk`` registers into
``u_cdc.staging`` (171) and the capture flops of two synchronizers in
``u_cdc`` (6). These are the configuration crossings, which the function mode
already cuts for hold. In shift mode both clocks run in phase and ``clk``
arrives about 119 ps after ``hclk`` at SS, and the scan flop's hold check on
``D`` has no condition on ``SE``, so the timer checks a path that shift never
captures. Change: the shift mode's constraints cut hold from ``hclk`` into
the ``D`` pins of the same receivers that the function mode names, keyed on
inc4's top. For inc the cut would change slack only, but its recorded
sign-off figures with it. Estimate: need 118 to 0.

**Padding that routing did not need.** 1,701 buffers leave 10 ps or more
without them at every corner: 880 of the tree stage's, 794 of the global
route stage's and 27 of the ECO's. Longer chains than the margin needs add
more, since the estimated need is 5,738 of 9,089. The routed trim looks only
at paths under 40 ps of setup slack and found none on this layout. Change:
``trim_setup_target`` of 889 ps for inc4, so that the trim considers every
hold buffer and keeps the same 15 ps of margin and guard. Estimate: about
7,654 of the 9,089 would stay. The trim times the design after each removal
and routes the touched nets again, which for about 1,400 buffers has not
been tried.

The 10 ps routed margin itself covers the distance between the flow's
timing and sign-off's (10.2 against 6.9 ps at FF on this layout), and is
left as it is.

What was not checked
--------------------

- The bypassed copy keeps each buffer's wire detour and the load of both nets
  on one driver. A route without the buffer would be shorter, so its hold
  would be a little worse than shown.
- The need and every estimate are linear shares of a chain's gain on this
  layout's timing. A new layout moves the tree, the placement and the
  repairs, and none of the changes was built.
- The scan estimate assumes that pairs inside a group keep today's mix of one
  leaf and two leaves, and that the lockup latches and chain lengths stay as
  they are.
- The 20 ps minimum input delay is an assumption about inc4's top.
- The scan input's hold check is timed in function mode too, where the
  library gives it no condition. The buffers on scan inputs are needed for
  shift only.
- The clock gate condition is taken out of the libraries that this script
  reads. Sign-off times the gated registers in shift mode as well, and its
  worst hold agrees with the routed copy in both modes.
