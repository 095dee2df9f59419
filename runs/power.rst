Standard-cell power on the workload
===================================

The sign-off's power check runs the testbench's ``workload`` case on the
routed netlist at SS and reports the standard cells' power as clock tree,
sequential and combinational parts. ``make power`` runs that check on its own
and ``make power-by-unit`` (``scripts/power_by_unit.py``) splits the
per-instance table by unit into flops, clock tree and logic. A cell that
synthesis or the layout left without a unit's name counts with the unit that
it drives, and a clock tree buffer with the unit of the flops below it. The
script fails when the three parts do not add up to the report's figures
within 0.01 mW, which it was seen to do on a table with every fiftieth line
removed. The goal is at most 18.5 mW for the three parts together
(``cell_power_mw``).

Release 1.0
-----------

Layout of aacc468 as rebuilt from 5beecdf (routed DEF md5 ``532c170e``),
``signoff run signoff/inc.toml --only power``: ``power_mw`` 92.52, of which
67.77 mW are the SRAMs (an estimate, from their typical Liberty clock pin
power and the limits' 4 and 2 mW), over a workload of 51,282 ns.

.. code-block:: text

   unit                 flops  flops (mW)  per flop (uW)  clock tree (mW)  logic (mW)  total (mW)
   u_transform          4,379        6.12           1.40             1.92        2.34       10.38
   u_fit                2,878        3.36           1.17             1.09        0.20        4.64
   u_peak               1,253        1.58           1.26             0.67        0.15        2.39
   u_symbol_store       1,080        1.26           1.17             0.50        0.05        1.81
   u_sequencer            879        1.01           1.14             0.29        0.02        1.31
   u_output             3,222        0.66           0.20             0.21        0.42        1.28
   u_slice_in             534        0.64           1.19             0.25        0.02        0.91
   u_cdc                  261        0.31           1.18             0.19        0.00        0.50
   u_obs_table            290        0.34           1.19             0.12        0.03        0.50
   u_slice_out            293        0.34           1.15             0.12        0.03        0.48
   u_capture              236        0.28           1.19             0.04        0.02        0.35
   u_regs                 260        0.11           0.44             0.07        0.00        0.19
   resets                   8        0.01           0.82             0.00        0.00        0.01
   total               15,573       16.01           1.03             5.47        3.28       24.75

The output unit's gated flops take 0.20 uW each. Every other flop of the
``clk`` domain takes 1.1 to 1.4 uW, most of it on its clock pin, whether it
loads or not.

Clock gates, first layout
-------------------------

The RTL of 38269ea adds 26 clock gates (specification, *Clock gating*). Its
layout (built in a work tree from 5beecdf with that RTL, routed DEF md5
``5f88ddcd``) routed with 0 markers, +36.8 ps of setup and +10.1 ps of hold in
the router's timing, and a clock tree of 284 ps insertion and 50 ps skew at
SS. ``make power`` on it:

.. code-block:: text

   unit                 flops  flops (mW)  per flop (uW)  clock tree (mW)  logic (mW)  total (mW)
   u_transform          4,379        3.62           0.83             1.30        2.35        7.27
   u_output             3,222        0.66           0.20             0.42        0.41        1.49
   u_sequencer            879        1.00           1.13             0.42        0.02        1.43
   u_slice_in             533        0.64           1.19             0.29        0.04        0.97
   u_fit                2,878        0.55           0.19             0.15        0.22        0.92
   u_slice_out            293        0.33           1.14             0.12        0.03        0.49
   u_cdc                  261        0.31           1.17             0.13        0.00        0.44
   u_obs_table            290        0.25           0.86             0.12        0.03        0.40
   u_capture              237        0.28           1.19             0.08        0.02        0.39
   u_symbol_store       1,080        0.13           0.12             0.06        0.04        0.24
   u_regs                 260        0.11           0.44             0.08        0.00        0.20
   u_peak               1,254        0.09           0.07             0.02        0.06        0.18
   resets                   8        0.01           0.92             0.00        0.00        0.01
   total               15,574        7.97           0.51             3.21        3.23       14.41

The standard cells came down from 24.75 to 14.41 mW, under the goal of 18.5
mW with the first attempt: the flops from 16.01 to 7.97 mW and the tree from
5.47 to 3.21 mW, while the logic stayed at 3.23 mW. The fit, the peak locator
and the symbol store now take a tenth of what they took. The transform engine
still spends 2.35 mW in its logic and 3.62 mW in its lanes' flops, which work
in nearly every cycle. ``power_mw`` fell from 92.52 to 82.20 mW, with the
SRAMs' estimate unchanged at 67.79 mW.

The 45 gates drive 10,623 flops and passed 7.8% of the clock edges,
weighted by flops. Their open shares are in the specification's table.

Clock gates, sign-off of 7e4502f
--------------------------------

The layout of the merged RTL and the reset constraints of 45f9d3c (DEF md5
``dc11048e``) passed every sign-off check but one, and its power check gave
14.30 mW in the standard cells. The register comparison failed before it
compared anything:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 99 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   SIGNOFF FAIL inc (not signed off): 27 passed; failed: rtl

The write data of the symbol store and the buffers and the flags of A are
arrays whose elements now load on different gated clocks, one generate block
each. The elaboration that the check runs keeps such an array as a memory
and cannot map a memory with several write clocks to flops. The simulators
and synthesis took the arrays as registers, so nothing else saw it. In
3362d36 each generate block holds its element in a register of its own and
drives the array from it, and no memory is left unmapped. The testbench's
twelve runs, ``make gating-check`` and ``make port-check`` gave the same
results as before, and the rtl check alone passed (7 of 7 items).

Release 1.1
-----------

The layout of 3362d36 (routed DEF md5 ``4e52a664``) passed the whole
sign-off (``runs/signoff-1.1.txt``) with 14.31 mW in the standard cells and
82.04 mW in all, over the same workload of 51,282 ns.

.. code-block:: text

   unit                 flops  flops (mW)  per flop (uW)  clock tree (mW)  logic (mW)  total (mW)
   u_transform          4,379        3.61           0.82             1.28        2.38        7.28
   u_output             3,222        0.66           0.21             0.31        0.46        1.43
   u_sequencer            879        1.00           1.14             0.40        0.02        1.42
   u_fit                2,878        0.54           0.19             0.16        0.22        0.91
   u_slice_in             533        0.63           1.19             0.22        0.04        0.89
   u_slice_out            293        0.34           1.15             0.14        0.03        0.51
   u_obs_table            290        0.25           0.86             0.19        0.03        0.46
   u_cdc                  261        0.31           1.17             0.11        0.00        0.42
   u_capture              236        0.28           1.19             0.06        0.02        0.36
   u_symbol_store       1,080        0.13           0.12             0.07        0.05        0.25
   u_regs                 259        0.11           0.44             0.07        0.00        0.19
   u_peak               1,254        0.09           0.07             0.04        0.06        0.19
   resets                   8        0.01           0.93             0.00        0.00        0.01
   total               15,572        7.96           0.51             3.05        3.31       14.31

.. list-table:: Before and after
   :header-rows: 1

   * - figure (mW)
     - release 1.0
     - release 1.1
   * - clock tree (``clock_power_mw``)
     - 5.47
     - 3.05
   * - flops (``sequential_power_mw``)
     - 16.01
     - 7.96
   * - logic (``combinational_power_mw``)
     - 3.28
     - 3.31
   * - standard cells (``cell_power_mw``, goal 18.5)
     - 24.75
     - 14.31
   * - SRAMs, estimate (``macro_power_mw``)
     - 67.77
     - 67.73
   * - all (``power_mw``)
     - 92.52
     - 82.04

One attempt was enough, so no other was made. What is left is mostly the
transform engine's lanes and twiddle generators, which work in 94% of the
cycles, and the ungated slices, sequencer, capture and crossings, about 3.3
mW of flops and tree together. The price is in hold. The gated branches part
from the others near the root, and hold repair added 1,884 buffers (9,089
against 7,205), while the worst hold slack fell from +9.4 to +6.9 ps at FF.
The mutant draw on the gated RTL scored 96.7% and 95.0% of control mutants.
Its one survivor of the first kind is a read capture that also loads on a
write (``~we`` stuck at 1 in ``read_pending``), which no read ever sees.
