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
