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
west edge, which the stage takes from the placed macros, with the centre of a
VSS strap 2.402 um into the band. In inc's core that gives the old offset and
the same layout, and in inc4's core an offset of 7.352 um::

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
exceptions and 334 excepted endpoints. ``make equivalence LEVEL=inc4
NETLIST=build/inc4/place/inc4_placed.v`` proves the placed netlist equal to
inc4's RTL with registers free, in 35 s.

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

Routing
-------

``make layout LEVEL=inc4`` ran the clock tree, routing, ECO, fill and the GDS
in 5 minutes with nothing changed for the level. A second run from the same
placement gave the same routed DEF (md5 ``d73078fe``). Every stage passed its own
checks, and the finish stage ended with ``finish: placement, router checks,
antennas, wiring, supplies and clock slew pass``. The detailed router started
from 9,460 markers, cleared them in its fifth round, and left none for the ECO
stage or the final check. Global routing reported edges over the adjusted
capacity alone, as it does on inc::

   [INFO GRT-9010] 276 gcell edges exceed the adjusted capacity by 285 tracks; all have free tracks.
   Total          5124997       1236393           24.12%             5 /  3 / 285
   final: setup 38.3 ps (function 38.3), TNS 0.0 ps (function 0.0), hold 10.0 ps (function 10.0), ...

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks pass on the routed
layout (``signoff run signoff/inc4.toml --only slack,electrical,clocks``, 19
minutes), and so do ``crossings`` and ``structure`` with the shared tables under
``u_inc.``. The project's clock tree check passes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - inc
     - inc4
   * - standard cells besides taps and fill
     - 76,949
     - 94,596
   * - of which hold buffers, timing and slew repair, clock tree, port buffers
     - 9,089, 6,516, 654, 245
     - 10,150, 8,135, 955, 197
   * - cell area, utilization with the macros
     - 10,952.6 um2, 58.9%
     - 13,202.7 um2, 59.3%
   * - global route demand, overflow of the full capacity
     - 21.99%, none
     - 24.12%, none
   * - router markers after routing, after the ECO
     - 0, 0
     - 0, 0
   * - setup and hold, the flow's last report
     - +35.1 ps, +10.2 ps
     - +38.3 ps, +10.0 ps
   * - setup and hold at sign-off (worst of SS, TT and FF)
     - +41.3 ps, +6.9 ps (release 1.1)
     - +41.5 ps, +9.2 ps (FF)
   * - clock insertion and skew, project check, SS
     - 296 and 67 ps (release 1.1)
     - 304.8 and 56.2 ps
   * - the same at TT and FF
     - 221 and 51, 183 and 46 ps
     - 226.9 and 45.1, 187.9 and 43.5 ps
   * - SRAM clock pins ahead of the flops at SS and FF (means)
     - 18.3 and 14.8 ps (release 1.1)
     - 22.3 and 16.1 ps

The worst setup path at SS is the west input ``s_axis_tdata[9]`` into its slice
register, at +41.5 ps in sign-off, followed by the products of the upper lanes
(``u_lane2.product_im[33]`` at +39.7 ps in the flow's report). Hold is
tightest at FF between scan flops of the sequencer's scatter results
(+9.2 ps).

What failed or is unchecked
---------------------------

- ``make check-ports-routed LEVEL=inc4`` fails on one port. Setup repair in the
  clock tree stage remapped the AOI21 behind ``s_axis_tvalid`` into a NAND2 and
  an AND2 (``remap2763``, ``remap2764``), so its first registers are three
  gates from the pin, one more than the rule allows. On the placed layout the
  same port passes through two gates at 2.1 um. The registers stay next to the
  pins, and every other port passes.
- The scan shift and four-state reset checks of ``make checks`` were not run,
  because their benches instantiate inc. The views and the column are inc's.
- The synchronizer list that scan leaves alone holds only the two reset
  synchronizers (8 flops), in inc as in inc4, because the list's reader misses
  the instance ``u_cdc``, whose parameter list spans several lines. The ten
  flops of the five two-flop synchronizers in ``u_cdc`` are therefore scan
  flops. Sign-off's crossings check passes on both levels, and changing the
  list would change inc's layout.
- No whole sign-off was run. Function, logic, power, drop, DRC and LVS of the
  routed inc4 are unchecked, among them the static drop against the limit of
  1.2% per rail.

Closing the layout
------------------

The layout below is built by ``make layout LEVEL=inc4`` on 9cd5aa2 (routed
DEF md5 ``01139d95``). We compare it with a layout of 5bd4c48, which differs
from the first one only by the grid's added VDD strap. Its tree stage had no
port gates held, and its routing and ECO stages held them.

The grid stage now lays the VDD strap at 2.582 um that *Supply grid* asks
for, half a pitch west of the first VSS strap. The rule is general. Where the
band puts the first VSS strap more than half a pitch into the core, the grid
starts with a VDD strap half a pitch west of it if that strap clears the
core's edge. inc's offset is 2.06 um, so its grid DEF is unchanged (md5
``eec67c23``). The keep-out check passes::

   pdn: band west edge at 25.11 um, M9 straps offset 7.352 um
   pdn: VDD strap added at 2.582 um, west of the first VSS strap

Hold buffers
~~~~~~~~~~~~

We counted the hold buffers of both layouts by endpoint class, timing the
routed netlist and a copy with every hold buffer bypassed at SS, TT and FF in
both modes, on parasitics extracted from the routed DEF. Of the 9,904 hold
buffers before, 7,680 drove scan inputs, and 7,033 of those sat on paths whose
clock branches part above a clock gate. The scan chains were stitched in a
serpentine by location alone, so 6,065 of the 17,764 hops joined flops of
different clock nets, a gated flop and an ungated one or flops of two gates.
Such a hop times two branches that part near the root, so almost the whole
tree's derate falls on its hold check. After the tree stage,
4,603 of the 5,014 scan inputs that got hold buffers were at such hops.

The chains now keep the flops of each clock net together, in the order in
which the serpentine first meets each group (``scan_by_clock_group``, inc4
only). That leaves 35 hops between clock nets. The chains keep their lengths
of 1,112 and 1,113 flops and their two lockup latches. The routed wire grows
by 2.5%, to 702,506 um, and the global route's demand from 23.28% to 23.88%.

The SRAM clock buffers were sized for 25 ps of lead at SS, which left 16.5 ps
at FF on average, where the SRAMs' 50 ps input hold is checked. inc4 now
sizes them at FF, and a buffer that stays short at its fastest size may take
its clock one stage higher in the tree (``sram_clock_lead_corner`` and
``sram_clock_lead_taps``). Seven of the ten moved up::

   sram_lead: u_inc.u_obs_table.u_bank0.u_macro led by 11.3 ps, by 24.5 ps with BUFx6f_ASAP7_75t_L from clknet_leaf_6_clk (fast)
   sram_lead: u_inc.u_transform.u_buf_a_lo.u_macro led by 18.7 ps, by 24.3 ps with BUFx12f_ASAP7_75t_L (fast)

We also tried moving each clock gate to the sink nearest the middle of its
group before the tree, since many gates stood by their enable logic, up to
110 um from their flops (``u_output.u_head_gate``). With the SRAM lead set at
FF in both trials, the tree stage left 6,779 hold buffers with the move and
6,452 without it, so the gates stay where placement leaves them.

The class of a buffer is that of the worst path through it with every hold
buffer bypassed. A path is in *gated branches* when its two clock paths part
above a clock gate, and *scan inputs* holds the other scan hops.

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - class
     - 5bd4c48
     - 9cd5aa2
   * - SRAM inputs
     - 929
     - 806
   * - port registers, inputs
     - 563
     - 695
   * - gated branches
     - 7,577
     - 647
   * - crossings timed in shift
     - 177
     - 183
   * - scan inputs
     - 623
     - 858
   * - the rest
     - 35
     - 52
   * - total
     - 9,904
     - 3,241
   * - of which on scan inputs
     - 7,680
     - 916

The SRAM inputs keep 806 buffers, although their lead at FF went from 16.3 to
25.0 ps on the same parasitics. By the script's own estimate 560 of them are
surplus, because they were inserted before routing and the ECO stage removes
hold buffers only from paths under 40 ps of setup slack. The port inputs gain
132 buffers.

Port registers
~~~~~~~~~~~~~~

Setup repair in the tree stage had split the gate behind ``s_axis_tvalid``.
The tree, routing and ECO stages now also hold the gates of every input whose
first registers are two gates in, 14 gates in inc4 (``hold_port_gates``, inc4
only). The split did not recur in the layout of 5bd4c48 either, so this run
shows only that the check passes with the gates held::

   check_floorplan: ports: s_axis_tvalid (1 through two gates) worst 2.2 um, s_axis_tvalid at u_inc.u_slice_in.ready_q$_DFF_P_
   check_floorplan: port registers pass

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 5bd4c48
     - 9cd5aa2
   * - standard cells besides taps and fill
     - 93,847
     - 87,607
   * - of which hold buffers, timing and slew repair, clock tree
     - 9,904, 8,558, 654
     - 3,241, 8,946, 774
   * - cell area
     - 13,156.3 um2
     - 12,783.3 um2
   * - global route demand, router markers after the ECO
     - 23.28%, 0
     - 23.88%, 0
   * - setup and hold, the flow's last report
     - +31.2 ps, +10.0 ps
     - +33.7 ps, +10.1 ps
   * - setup at SS and hold at FF in sign-off
     - not run
     - +35.1 ps, +8.7 ps
   * - insertion and skew at SS, project check
     - 294.1 and 52.1 ps
     - 304.9 and 71.8 ps
   * - the same at TT and FF
     - 219.2 and 44.1, 178.9 and 40.7 ps
     - 226.7 and 54.5, 186.6 and 47.9 ps
   * - SRAM lead over the channel flops at SS and FF (means)
     - 24.3 and 16.5 ps
     - 43.6 and 25.1 ps
   * - port registers (``check-ports-routed``)
     - pass
     - pass

The sign-off figures come from ``signoff run signoff/inc4.toml --only
slack,electrical,clocks``, in which slack passes 45 of 45 items and electrical
13 of 13. The worst setup path at SS runs from ``s_axis_tdata[145]`` into
``u_slice_in.skid_data[145]``, and the worst hold at FF is into
``u_bank1_lo`` from the symbol store's address register ``addr[2][2]``, whose
SRAM has the smallest lead at FF (20.0 ps). The leads are those of the flow's
last report. The first layout had +41.5 ps and +9.2 ps in sign-off, so the
longer scan wires and the earlier SRAM clocks cost 6.4 ps of setup margin.

inc's ``make layout`` from an empty build folder on 9cd5aa2 gives its routed
DEF with md5 ``4e52a664``, as before.

Not checked on this layout: the static drop and power, because the bench of
this worktree has no four-lane top (``--only ir,power`` was not run), and the
rest of the whole sign-off (function, logic, DRC and LVS). The scan shift and
four-state checks of ``make checks`` still build inc's bench. The class
counts come from a script that is not part of this branch, run on the flow's
own extraction of each routed DEF, and it had to accept a hold buffer that
repair had resized to ``BUFx2``. The chain order is checked only by the
floorplan check (16 chains of 1,112 or 1,113 flops, 2 lockup latches), not by
a shift simulation of inc4.
