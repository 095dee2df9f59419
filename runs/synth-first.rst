First synthesis of the whole design
===================================

This was the first synthesis of ``inc`` with every unit in place, at commit
``f785557``, by ``make synth`` on a clean export of that commit. It runs at the
slow corner (SS, 0.63 V, 100 C) with LVT and SLVT cells, four lanes, the
function constraints and high effort, and took 37 s on four threads. Its job
was to size the outline, so the numbers below are what the floorplan reads.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 74,673 (74,663 standard cells and 10 macros)
   * - registers
     - 17,089, and 16 clock gates
   * - area with the macros (Liberty)
     - 22,522.9 um2
   * - macros (Liberty area)
     - 12,383.5 um2
   * - standard-cell area
     - 10,139.4 um2
   * - SLVT share
     - 9,935 of 74,663 cells, 13.3% (limit 35%)
   * - slack by the layout estimate
     - +4 ps at 889 ps
   * - equivalence with the RTL
     - passed (exit 0) in under 40 s

The synthesis log closes with::

   Note: [FLOW-040] 74673 cells, 17089 of them registers, area 22522.9; the clock of 889 ps is met with 4 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-047] inc: the build of effort 3 goal balanced stands; effort 2 goal balanced rates 4.2% worse

The registers fall into the units as follows: transform 5,706, fit 2,877,
output 2,570, sequencer 1,789, peak locator 1,253, symbol store 1,077, input
slice 533, output slice 293, observation table 290, crossings 261, capture
236, registers 196, and four in each reset synchronizer.

The plan expects about 50,000 placed cells. This netlist already has 74,673
before scan, buffering and the clock tree, so it is about 50% over. The
sign-off limit is 100,000 cells, so there is room, but not much for the
buffers that placement and hold repair add. The flops alone are 17,006 cells
and 4,959 um2, half the cell area. Inverters (10,752) and OAI22 gates (13,697)
come next, because the library's flops have no enable pin and every register
with an enable gets a multiplexer in front. The transform engine and the fit
hold half of the registers.

Worst paths at SS
-----------------

By the layout estimate, which counts wires, buffering and the ports as the
router will build them, the worst five paths are::

   u_fit.term_first -> u_fit.sum_imag[2][39]                                slack 3.7 ps
   u_core_reset.u_gate_last/QN -> s_axis_tready                             slack 3.8 ps
   u_transform.u_twiddle0.sine[1] -> u_transform.u_lane0.product_sum[2][16] slack 4.8 ps
   u_transform.u_twiddle1.cosine[5] -> u_transform.u_lane1.product_sum[0][15] slack 4.8 ps
   u_transform.u_twiddle1.cosine[15] -> u_transform.u_lane1.product_sum[0][19] slack 4.8 ps

The netlist report, which takes ideal clocks, wires by fan-out and no buffer
repair, puts the worst slack at -174.9 ps and the total at -86.2 ns. Its worst
path starts at ``u_peak.tail_last``, whose net has a fan-out of 87 and a slew
of 349 ps. Such nets are left to the layout's repair, so this figure is
pessimistic. The same netlist timed by ``make sdc-check`` without wires meets
setup by 91.6 ps (``u_transform.u_lane0.product_re[34]``) and hold by 14.7 ps.

The path from the core reset's gate flop to ``s_axis_tready`` has 3.8 ps in
hand within the 311 ps that the west budget leaves. In a run on the RTL in
progress the estimate's latest path started at ``rst_n`` itself, which reaches
the port only through the test bypass that the case analysis holds off. So
synthesis spends some effort on a path that the timer of the layout will not
see. The synthesis script now cuts every path from the two reset inputs, for
synthesis alone: at ``6ea7a80`` that took the estimate's miss from 16 ps to
2 ps.

Outline
-------

The core holds the standard cells and the macros (12,640.3 um2 by their LEF
outlines) at 53%, with the width 1.5 times the height:

.. code-block:: text

   core area = (10,139.4 + 12,640.3) / 0.53 = 42,980.7 um2
   height    = sqrt(42,980.7 / 1.5) = 169.27 um, 627 rows of 0.27 um = 169.29 um
   width     = 1.5 * 169.29 = 253.94 um, 4,703 sites of 0.054 um = 253.962 um

The snapped core is 253.962 x 169.29 um (42,993.2 um2), where the cells and
macros take 52.98%.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sdc-check``, function mode
     - passed: every name matches, no crossing left uncovered, only ``rst_n`` and ``hresetn`` without a port delay
   * - ``make sdc-check``, shift mode
     - passed
   * - ``make equivalence`` on ``build/synth/inc.v``
     - EQUIVALENT (exit 0)
   * - Vt share
     - 13.3%, passed

The Vt count was also run on a file with no cells, ``rtl/inc.sv``, and failed
as it should::

   vt_share: no ASAP7 standard cell in rtl/inc.sv

The reference that equivalence builds from the RTL holds x, from the reads of
``scale_inv`` and ``scale_fwd`` by a pass index that can pass bit 10
(``rtl/inc_sequencer.sv``). The job then takes ``golden_x: dont_care``. With a
default arm there, the check could run with ``golden_x: free``.

Not checked here: hold at the fast corner, wires beyond the estimate, scan, and
any layout. The row in ``runs/runs.csv`` gives the estimate's slack in ns and
the area of cells and macros in um2, as the placement rows do.
