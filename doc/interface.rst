Interface
=========

The macro has a west AXI4-Stream slave for the FFT's symbols, an east
AXI4-Stream master for the cleaned symbols, an AHB-Lite slave for
configuration, two clocks with their resets, and the scan ports. The
arithmetic behind the data is in *Impulse noise canceller: specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted when both are 1
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - west
     - [127:0] four received samples, subcarrier ``4b+i`` in bits ``[32i+31:32i]``, [255:128] their expected pilot values in the same order, I in the low half of each field
   * - ``s_axis_tuser``
     - in
     - 8
     - ``clk``
     - west
     - class of subcarrier ``4b+i`` in bits ``[2i+1:2i]``: 0 data, 1 pilot, 2 null, 3 excluded
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a symbol (beat 511)
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - beat taken when both are 1
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - east
     - four cleaned samples of subcarriers ``4b`` to ``4b+3``
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - east
     - the symbol's status word, the same on all its beats
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - beat 511 of a symbol
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite address and data phase inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite responses
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - scan shift enable and test mode, 0 in function mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - south
     - the 16 scan chains

Every port but the clocks and resets drives or is driven by a flop next to its
pin. The stream ports follow AXI4-Stream: a beat moves on a rising ``clk``
edge with ``tvalid`` and ``tready`` both high, and a master never withdraws
``tvalid`` or changes its beat before that edge.

West stream
-----------

The block accepts beats while its two-entry input slice has room.
``s_axis_tready`` is low while the core is in reset and until the first
configuration copy after a core reset has landed. While capture holds back
(its observation queue is full, or both symbol banks are in use), the slice
takes up to two more beats and ``s_axis_tready`` then falls. Beats of one
symbol may come with any gaps. A symbol is processed only if its ``tlast``
comes on its 512th beat (see *Framing* in the specification). Up to 256
observations (pilot and null subcarriers) are kept per symbol, and the rest
set ``obs_overflow``.

East stream
-----------

Each processed symbol leaves as 512 beats in subcarrier order, the last with
``m_axis_tlast``. The east port may hold ``m_axis_tready`` low for any time.
The block then stops, and when both symbol banks are full the west port stops
too. No beat is lost or repeated. From a symbol's last input beat to its first
output beat takes at most 23,000 cycles when the east port never stalls and
symbols come no faster than one every 23,500 cycles.
Symbols leave in the order in which they arrived.

Latency and symbol interval
---------------------------

The latency is fixed by the symbol's own work. When the east port never
stalls and a symbol's ``tlast`` beat finds the engine and the output unit
idle, its first output beat leaves exactly ``L`` cycles after that beat:

.. code-block:: text

   L = A + G[1] + ... + G[I] + E                        (MAX_ITER 1 to 3)
   L = A + 9                                            (MAX_ITER 0)

   G[i] = s[i] + T + 16
        + (K[i] > 0 ?  max(16 + S(K[i]) * M * c, 19) + Z[i] + 7 + U[i] : 0)
        + (i < I    ?  2 * U[i] + 9 + T : 0)
   s[1] = 2 * M + 6  (2 when M is 0),   s[i] = 2 * M + 13 for i > 1
   E    = n > 0 ?  2 * n + 19 + T : 10
   T    = 11 * (256 * c + 9)

The terms are these.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - ``A``
     - cycles from the ``tlast`` beat to the start of the first scatter, at most
       16 (specification, *Schedule*)
   * - ``c``
     - cycles of one transform step, 1 with ``LANES`` = 4 and 2 with ``LANES`` = 2
   * - ``T``
     - cycles of one transform of 11 passes, 2,915 with four lanes and 5,731 with two
   * - ``M``
     - observations of the symbol (its pilot and null subcarriers), at most 256
   * - ``I``
     - the ``iterations`` field of the status word
   * - ``K[i]``
     - peaks that the locator finds in iteration ``i``, 0 to 4
   * - ``S(K)``
     - sweeps of the fit, 1 for one peak, 2 for two or three, 3 for four
   * - ``Z[i]``
     - cycles of the solve, from the number of peaks and the rows that the
       solver drops (specification, *Schedule*), 35, 86, 154 and 260 for one
       to four peaks with none dropped
   * - ``U[i]``
     - peaks of iteration ``i`` that the solver keeps. Their sum is the
       ``impulses`` field, and ``U[i]`` is ``K[i]`` when ``pivot_drop`` is clear
   * - ``n``
     - entries of the merged list, which is ``impulses`` less one for each
       position found in an earlier iteration too

With two lanes, one iteration, four peaks kept and 256 observations, ``L`` is
13,862 cycles. Three iterations of four peaks each at four lanes give 22,364.
The testbench's ``latency`` run measures both on the RTL of 236d5dd.

A symbol whose last beat is in when the engine hands the previous symbol to
the output unit starts three cycles later. Its first beat then follows the
previous symbol's first beat by ``G[1] + ... + G[I] + E - 5`` cycles, whether
or not the previous symbol had a list.

Two waits can lengthen both figures. The first pass of every transform waits
while the output unit still reads the previous symbol's spectrum, which with
the east port ready ends 519 cycles after that symbol's hand-over (a probe of
the ``workload`` run on the RTL of 236d5dd, at both lane counts). A symbol
that waits behind another therefore starts its first pass late when it has
fewer than 252 observations. The final transform and the hand-over also wait
until the output unit has finished the previous symbol.

Registers
---------

Every register is 32 bits wide at a word address. ``hsize`` is ignored and
every access reads or writes a whole register at ``haddr[11:2]``. Reads of
unmapped addresses return 0 and writes to them are ignored, both with OKAY.
Writes to read-only registers are ignored with OKAY. Bits outside a
register's fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494E_4301
     - block identifier
   * - 0x004
     - ``MAX_ITER``
     - RW
     - 3 (1)
     - [1:0] iterations per symbol, 0 to 3; 0 passes symbols through unchanged.
       With two lanes (``LANES`` = 2) the register holds 0 or 1, a write of 2
       or 3 stores 1, and the reset value is 1. Software learns the limit by
       writing 3 and reading the register back
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x0_0800
     - [16:0] peak threshold on ``|I| + |Q|`` of the last inverse pass
   * - 0x00C
     - ``SPACING``
     - RW
     - 8
     - [7:0] least circular distance between two peaks of one iteration
   * - 0x010
     - ``SCALE_INV``
     - RW
     - 0x0FF
     - [10:0] right shift by one after inverse pass ``s`` when bit ``s`` is set
   * - 0x014
     - ``SCALE_FWD``
     - RW
     - 0x000
     - [10:0] the same for forward passes
   * - 0x018
     - ``PIVOT``
     - RW
     - 16
     - [7:0] least pivot as a fraction of the diagonal, in 1/256 (values below 2 act as 2)
   * - 0x01C
     - ``APPLY``
     - RW
     - 0
     - write 1 to bit 0 to copy the configuration to the core; reads 1 while the copy is pending
   * - 0x020
     - ``SYMBOLS``
     - RO
     - 0
     - symbols sent on the east port, modulo 2^32
   * - 0x024
     - ``LAST_STATUS``
     - RO
     - 0
     - [15:0] status word of the last symbol sent
   * - 0x028
     - ``DISCARDS``
     - RO
     - 0
     - [15:0] symbols discarded for framing, modulo 2^16

The configuration registers (``MAX_ITER`` to ``PIVOT``) take effect only
through ``APPLY``. Writing 1 to ``APPLY`` raises the request, and ``APPLY``
reads 1 until the core acknowledges. A write of 0 to ``APPLY`` does nothing.
The status registers are copied from the core once per symbol sent, so a
read may lag the east port by a few ``hclk`` cycles. Each copy carries the
core's running totals. A fabric reset returns them to 0. A core reset returns
the core's totals to 0, and the registers keep their last copy until the next
symbol's. A copy that waits while ``hresetn`` is low lands when the fabric
leaves reset. The copy of a symbol whose status crosses while ``hresetn``
falls may be taken before the logic reset and cleared by it, or be taken
after the reset; either result is correct, and the next symbol's copy
restores the totals.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to a configuration register while ``APPLY`` reads 1
     - ERROR response (two cycles, ``hresp`` 1), and the register keeps its value
   * - a write of 1 to ``APPLY`` while it reads 1
     - OKAY, no effect
   * - ``APPLY`` while the engine is processing a symbol
     - the copy is staged and becomes the shadow on the ``clk`` edge after the engine hands that symbol to the output unit, so every symbol is processed with one configuration; ``APPLY`` reads 0 a few ``hclk`` cycles later, while that symbol is still being sent
   * - ``hresetn`` low while a staged copy waits
     - the staged copy is dropped. It is kept if it becomes the shadow on the first or second ``clk`` edge after ``hresetn`` falls, and on the third it may be kept or dropped, because the request's fall passes a two-flop synchronizer. A symbol that waits behind another starts, and a staged copy becomes the shadow, on the ``clk`` edge eight edges before the one on which the previous symbol's first beat is taken when the east port does not stall, and earlier when it stalls. The next symbol is processed with the shadow in force, or with the copy of an ``APPLY`` written after the fabric reset if that copy has been committed by the time the symbol starts
   * - ``APPLY`` while the engine is idle
     - the copy becomes the shadow at once, and ``APPLY`` reads 0 within 20 ``hclk`` cycles
   * - a configuration change while a symbol is being sent
     - the symbol's output uses the forward scale count it was processed with
   * - both stream ports stalled
     - the block holds every symbol it has accepted; once both symbol banks are in use, the input slice takes up to two more beats and ``s_axis_tready`` then falls
   * - more than 256 observations in a symbol
     - the first 256 in subcarrier order are used, and ``obs_overflow`` is set
   * - a ``tlast`` before beat 511, or none on beat 511
     - the symbol is discarded, ``DISCARDS`` counts it, and capture realigns on the next ``tlast``
   * - ``rst_n`` low in mid-traffic
     - from the edge after it falls, no beat is accepted or offered; all symbols in the core are lost; after release the west port waits for a new configuration copy. ``inc_regs`` sends by itself the values of the last ``APPLY`` (the reset values if there was none since a fabric reset). This holds for a pulse that falls and rises between two ``clk`` edges as well
   * - ``hresetn`` low in mid-traffic
     - the core goes on with its shadow configuration; ``hreadyout`` is 1 while the fabric is in reset; the registers return to reset values, a pending ``APPLY`` is lost, and the core neither commits a torn copy nor sees a spurious request
   * - an AHB access in the first ``hclk`` cycles after ``hresetn`` rises
     - completed with its effect: an access whose address phase ends while the port gate still holds ``hreadyout`` high is kept and performed when the register file leaves reset, and later ones are held with wait states behind it
   * - ``rst_n`` and ``hresetn`` overlap in any order
     - once both are released, the core's ``config needed`` level makes ``inc_regs`` send by itself the values of the last ``APPLY`` (the reset values if there was none since a fabric reset), and the west port opens
