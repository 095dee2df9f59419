Synchronizers outside the scan chains
=====================================

Scan leaves the two-flop crossings alone: the flow swaps every other flop for
a scan flop and stitches the chains around them (specification, *Test*). The
flow reads the instances of ``inc_sync`` and ``inc_reset_sync`` from the RTL
text. Its reader matched an instance only when the parameter list stood on the
line of the module name, and ``u_cdc`` is written over three lines::

   inc_cdc #(
     .MAX_ITERATIONS (MAX_ITERATIONS)
   ) u_cdc (

So the walk never entered ``u_cdc`` and the list held 2 of the 7
synchronizers, the two reset synchronizers. The ten flops of the five
crossings became scan flops in chains, at both levels, in every layout since
the lane count became a parameter (0ad70c5), releases 1.0 and 1.1 included.
The script failed only on an empty list, so nothing showed it. Timing met at
every corner, and the sign-off passed, so the cost was the structure rather
than a failure: each second stage took its D through the scan multiplexer, and
each first stage also drove the next flop of its chain.

Fix
---

The reader now works on each module's token stream without comments. It
skips a parameter list by its balanced parentheses and tracks every
``begin`` and ``end``, labelled or not. It walks from the level's top. The RTL
is also elaborated with its hierarchy kept, and the list is refused unless the
instances that the reader finds and the elaborated ones match one for one
(e9d30aa). ``make synchronizers-check``, a CI step, lists 7 at both levels and
refuses a copy of the crossing unit that names one synchronizer's module
through a macro. No other flow script finds RTL instances by pattern.

The floorplan check's scan part now takes the elaborated list and fails when
a synchronizer has a scan flop, a flop in a chain, or fewer than two flops.
On the placed ``inc`` of d6ff236 (placed DEF md5 ``3dc2fc61``), before the
fix::

   check_floorplan: FAIL scan: synchronizer u_cdc.u_ack_sync has 2 scan flops (u_cdc.u_ack_sync.capture$_DFF_P_, u_cdc.u_ack_sync.q$_DFF_P_)
   check_floorplan: FAIL scan: synchronizer u_cdc.u_ack_sync has 2 flops in a chain (u_cdc.u_ack_sync.capture$_DFF_P_, u_cdc.u_ack_sync.q$_DFF_P_)
   ...
   check_floorplan: 10 failures

and on the new placement::

   check_floorplan: 16 chains of 972 to 972 flops, 2 lockup latches, 18 plain flops left, 7 synchronizers outside them

New layouts
-----------

Both levels were built again from the scan stage on, with the same floorplan,
grid and netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - inc before
     - inc after
     - inc4 before
     - inc4 after
   * - synchronizers listed
     - 2
     - 7
     - 2
     - 7
   * - scan flops, synchronizer flops kept
     - 15,562 and 8
     - 15,552 and 18
     - 17,807 and 8
     - 17,797 and 18
   * - chains
     - 16 of 972 or 973, 2 lockup latches
     - 16 of 972, 2 lockup latches
     - 16 of 1,112 or 1,113, 2 lockup latches
     - 16 of 1,112 or 1,113, 4 lockup latches

The routing of ``inc`` needed two mends in the ECO stage, both of the flow
rather than of this change. The hold-buffer trim removed two buffers in
series, and the net that the first removal listed was merged by the second,
which stopped the stage on a missing net (0bfeb21). Then an M2 ring on the
scan enable net ``net622`` came back each time the net alone was routed
again, and the final check refused it. A second round now also reroutes the
signal nets of the cells within 2 um of a fault, 166 nets here, and a fault
left after it stops the stage (e63a73a). ``inc4`` met neither case.

Sign-off
--------

``inc``'s routed DEF is now md5 ``7d0afe9f`` and ``inc4``'s ``5779c048``,
the layouts that ``make layout`` builds from e63a73a. The whole sign-off of
each, with ``--record``, ended ``SIGNOFF PASS inc: 28 passed`` and
``SIGNOFF PASS inc4: 28 passed`` (``runs/signoff-inc.txt``,
``runs/signoff-inc4.txt``). ``make checks`` passed 7 of 7 and ``make
check-views`` 5 of 5 at both levels, and the column of eight copies passed
its comparison at both levels (``make column`` and ``make column
LEVEL=inc4``). The figures that moved, against release 1.1 for
``inc`` and against the last ``inc4`` layout (routed DEF ``6ce46e25``, of
which only the drop was signed off):

.. list-table::
   :header-rows: 1

   * - figure
     - inc, release 1.1
     - inc now
     - inc4 before
     - inc4 now
   * - setup, SS
     - +41.3 ps
     - +36.6 ps
     - not run
     - +31.3 ps
   * - hold, FF
     - +6.9 ps
     - +8.5 ps
     - not run
     - +8.3 ps
   * - static drop, VDD and VSS
     - 0.89% and 1.01%
     - 0.83% and 1.04%
     - 0.53% and 1.12%
     - 0.53% and 0.99%
   * - standard cells' power on the workload
     - 14.31 mW
     - 14.46 mW
     - not run
     - 19.22 mW

Nothing else was changed to reach these figures.

DRC windows
-----------

Beside the sign-off's own draw, more draws ran on each layout, with
``signoff run signoff/LEVEL.toml --only drc --seed N -j 4 --out
build/signoff-drc-LEVEL-N`` for N of 4 to 10 (``inc``) and 4 to 9
(``inc4``), and ``scripts/drc_windows.py`` counted the windows (``--columns
26 --rows 18`` for ``inc4``). The draw of ``inc``'s ``--release`` run
(``release``) is the sign-off's own and added none. No draw found a marker.
Each new draw adds fewer windows than the one before, so more seeds would
leave most of the rest unchecked. Of the windows left, 38 of ``inc``'s 180
and 38 of ``inc4``'s 184 lie wholly over an SRAM, and 71 and 70 clear of
them. The windows that none of them checked are listed in
``runs/drc-windows-left-inc.txt`` and ``runs/drc-windows-left-inc4.txt``.

.. code-block:: text

   level  draw  windows   new  covered
   inc       0       85    85       85
   inc       4       85    56      141
   inc       5       85    36      177
   inc       6       85    26      203
   inc       7       85    16      219
   inc       8       85    15      234
   inc       9       85     8      242
   inc      10       85     3      245
   inc  release      85     0      245 of 425
   inc4      0       94    94       94
   inc4      4       94    59      153
   inc4      5       94    45      198
   inc4      6       94    29      227
   inc4      7       94    27      254
   inc4      8       94    20      274
   inc4      9       94    10      284 of 468
