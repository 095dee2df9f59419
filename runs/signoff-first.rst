First routed layout
===================

These are the first whole sign-off runs (``signoff run signoff/inc.toml``, every
check, both modes, every corner) on layouts built by ``make layout`` from the
frozen RTL. Each run took 26 to 40 minutes on six or eight jobs. Run 4 passed every
check (``runs/signoff-b33df48.txt``). Between runs the
layout scripts were changed at the cause of each miss, and the layout was built
again from the stage that changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed
   * - 1
     - e569eb4
     - FAIL, 24 passed
     - lvs (wells), electrical (slew), ir, rtl, record
   * - 2
     - 79dfa25 with a26f6d2 to 42d4914
     - FAIL, 26 passed
     - drc (M7.W.2), electrical (slew)
   * - 3
     - 87690bd
     - FAIL, 27 passed
     - electrical (slew)
   * - 4
     - b33df48
     - PASS, 28 passed
     - none

Causes and fixes
----------------

**Wells.** LVS found 624 n-wells with no tap, all in the pin channels::

   fail wells: 624 n-wells reach no tap (fill every row): 208.791,150.39 um, 161.055,150.39 um, ...

The placement keep-out along each pin edge stayed empty after fill, so the
n-well of the rest of a channel row was cut off from the end cap, the only tap
such a short row has. Fill now goes into the keep-outs once routing is done.
Run 2 passed LVS.

**Static drop.** The observation banks dropped 60 mV (9.6%) on VDD and 58 mV on
VSS, while no standard cell dropped more than about 3 mV::

   fail drop/VDD: 9.5768 % (at most 2), 60.3 mV at u_obs_table.u_bank0.u_macro (33.47, 150.264)

Each SRAM's M4 supply stripes were reached only where an M8 strap crossed them,
at a 20 um pitch and two cuts a stack, so a 42 um bank had four stacks a net,
each with a single V5 cut. A static analysis of the grid alone, with only the
SRAM power, ranked the alternatives; its absolute figures are not comparable
with sign-off's, only their ratios. Straps at 4 um broke M8's wide-metal
spacing (366 router markers). Straps of 1.6 um at 5.4 um with eight cuts gave
1.70% in run 2, but the 852 nm M7 pads of those stacks broke the deck's rule
M7.W.2 (at most 640 nm across, 34 markers). The grid now has 1.5 um straps at
5.0 um with six cuts (624 nm), which dropped 1.77% on VDD and 1.59% on VSS in
run 4, and the deck found no M7.W.2 marker.

**Slew on the test ports.** Both modes hold ``scan_en`` and ``test_mode``
constant, so repair never saw slew on their trees, and the stages after
placement shrank its inverters to the smallest size (91 pins over at SS in
run 1, worst 718 ps against 320). Placement now repairs these trees with the
constants lifted, and later stages hold their cells and nets. In runs 2 and 3
10 and 27 pins were still over (364 and 427 ps), once from inverters that a
later repair hung on a held net, once from leaves that met the limit on
placement estimates but not on routed wires. A 30% slew margin at placement
only brought the worst leaf to 349 ps (a run of slack and electrical alone), so
the routing stage repairs the trees once more on global-route wires before it
holds them. Run 4 passed the electrical check at every corner in both modes.

**Wiring.** One layout passed the router's checker with a ring of wire on an M2
net, which the wiring check at finish failed. The ECO stage now reroutes every
net that the wiring check names.

**Register comparison.** 139 product registers of the butterfly lanes could not
be paired with the RTL. The equivalence check with registers free proved the
routed netlist of run 1 equal to the RTL, so the lanes are listed as retimed.

**Pin columns.** Before run 1 the router had left 42 markers, 39 of them M6
shorts along the pin column of ``u_transform.u_buf_b_lo``, and rerouting the
marked nets only moved them. The M9 strap over that column put a wall of rail
stacks beside the pins. Letting tracks move to the pins closed one route, but
the next placement left 41 shorts at the same column. The rail stacks of every
strap that crosses a pin keep-out are now removed, and the ECO stage has closed
every route since.

Rebuild
-------

``make signoff`` in a clean clone of fc023a6, with an empty build folder,
rebuilt the layout with the same cell area (12,881.6 um2) and flow timing as
run 4, and its whole sign-off passed with the record check (29 passed,
figures within 2% of ``runs/signoff.csv``). The views' check and the project's
checks passed too. It took 39 minutes.

Not checked
-----------

The deck ran on a sample of the die's windows in every run (94 of 468 in
run 2), as sign-off chooses them. The SRAMs have no layout, so LVS and DRC took
them as their LEF pins, and their power is the figure that the limits state.
