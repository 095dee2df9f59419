Two lanes instead of four
=========================

The plan leaves the lane count to the cell count: 2 or 4, whichever comes
nearer the planned 50,000 cells. Until this run only four lanes had been
synthesized. We made ``LANES`` a parameter of ``inc`` (0ad70c5) and
synthesized the same RTL with both values at SS, with the synthesis script of
the project and four threads.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - area with the macros (um2)
     - commit
   * - four lanes
     - 76,548
     - 17,781
     - 22,846.3
     - 0ad70c5
   * - two lanes
     - 63,625
     - 16,054
     - 21,273.7
     - 795090a
   * - two lanes, multi-iteration logic left out
     - 61,362
     - 15,536
     - 20,973.3
     - 8304808

A lane (butterfly and twiddle generator) is about 5,200 cells when each is
synthesized alone (4,249 and 964), so two lanes save two of them and little
else. Two lanes are 13,600 cells over the plan and four are 26,500 over, so
two lanes are built. At four lanes the netlist is the same, byte for byte, as
that of the RTL before the parameter.

The first whole sign-off of the two-lane layout (795090a) passed every check
but two. ``record`` failed because every figure had moved from the four-lane
record, as expected. ``mutants`` failed at 83.3% against 85%::

   FAIL  mutants      1 of 2 items passed, 1313 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 4 (all): rtl/inc_sequencer_scatter.sv:94: bit 15 of '{a[15], a} - {b[15], b}' inverted, ...
         note: survivor 107 (control): rtl/inc.sv:283: u_sequencer.u_scatter.read_valid stuck at 0 ...

Both new survivors sit in the residual update, which only a second iteration
uses, so no test can reach them at two lanes. The logic that only a second
iteration uses (the update, the forward transform of new peaks, the merge of
the impulse list, ``early_stop``) is now built only when more than one
iteration is allowed (8304808), which also took 2,263 cells out. The outline
was then sized again from 8,589.8 um2 of cells: 605 rows by 4,538 sites.

With that outline a VDD strap crosses the observation banks' pin keep-out,
and the grid check failed (PSM-0069) on half a rail stack left between the two
stacked banks. The stage that clears stacks under such straps now also takes
a stack that only touches a macro's height (d3177a3).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes (b33df48)
     - two lanes (d3177a3)
   * - cells after synthesis
     - 76,538
     - 61,352
   * - standard cells routed (``make checks``)
     - 91,176
     - 73,986
   * - cell area routed (um2)
     - 12,881.6
     - 10,678.2
   * - die (um)
     - 257.742 x 172.53
     - 247.212 x 165.51
   * - setup, worst at SS
     - +26.5 ps
     - +26.2 ps
   * - hold, worst (FF)
     - +9.5 ps
     - +9.1 ps
   * - static drop VDD, VSS
     - 1.77%, 1.59%
     - 1.68%, 1.78%
   * - power on the workload at SS
     - 97.6 mW
     - 92.5 mW
   * - symbol interval, latency (cycles)
     - 21,907, 22,364
     - 13,841, 13,862
   * - mutants caught (all, control)
     - 90%, 95%
     - 86.7%, 95%

The whole sign-off of d3177a3 ended ``SIGNOFF PASS inc: 28 passed`` (excerpt
in ``runs/signoff-d3177a3.txt``), and ``make checks`` and ``make
check-views`` passed on the same layout. The power hardly falls, because the
SRAMs' stated power (68 mW) is most of it. The mutant score passes by one
mutant, and the four survivors of the draw cannot be seen at the ports of the
two-lane build (the testbench's ``README.rst`` gives each).

``make signoff`` in a clean clone of 6051916, with an empty build folder, then
rebuilt the layout in 36 minutes and ended ``SIGNOFF PASS inc: 29 passed``,
with the record check finding every figure equal to ``runs/signoff.csv``
(setup +26.19 ps, hold +9.11 ps, 61,352 cells, 92.46 mW), and ``check-views``
and ``checks`` passed.
