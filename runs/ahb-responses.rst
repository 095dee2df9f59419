Registered AHB responses
========================

The interface asks every port but the clocks and resets to drive or be driven
by a flop next to its pin. ``hrdata`` came through an eleven-way multiplexer on
the registered address, and ``hreadyout`` and ``hresp`` through logic on four
flops (row R12 of *Design review*). We made the three responses flops that
load, on every edge, what the next cycle shows (236d5dd).

First try
---------

The first version also read the status registers' next values, so the read
data took the status bus on the edge where a status copy lands. That put the
bus, which crosses from ``clk``, into the ``hrdata`` flops at the south pins.
Placed at SS the crossing's 889 ps bound failed on every status bit::

   slack_ps  unit    start                             end
   -148.5    u_regs  u_cdc.status_bus[1]$_DFFE_PP_/QN  u_regs.hrdata[1]$_DFF_P_/D
   -148.4    u_regs  u_cdc.status_bus[61]$_DFFE_PP_/QN u_regs.hrdata[13]$_DFF_P_/D

The status registers are now read as they stand. A copy that lands on the edge
that ends an address phase shows one cycle later, which the interface's lag
for the status registers allows, and the bus reaches only the status registers
as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - placed, status bus forwarded
     - setup -148.5 ps at SS (crossing bound)
   * - placed, status read as it stands (236d5dd)
     - setup +63.8 ps at SS
   * - ``make prove-regs``
     - every output equal to that of ef699c8 from the first edge, but for the
       status read above; the copy without write forwarding fails
   * - bench, both lane counts
     - 12 of 12 runs pass
   * - sign-off ``mutants`` (draw of the new RTL)
     - 93.3% of 30 and 95% of control mutants

The proof takes the frozen register file from the repository's history and
starts both copies from one state with every flop at 0, so it says nothing
about a start from two different states. It assumes the logic reset follows
``rst_next`` by one edge, which holds in function mode only.
